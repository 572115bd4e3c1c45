import re
import sys

units = []
module = None
for line in open(sys.argv[1]):
    heading = re.match(r"=== (\S+) ===", line)
    if heading:
        module = heading.group(1)
        continue
    total = re.match(r"\s*(\d+)\s+([\d.]+)\s+cells\s*$", line)
    if module and total:
        units.append((module, int(total.group(1)), float(total.group(2))))
        module = None

print(f"{'unit':32} {'cells':>8} {'area um2':>10}")
for name, cells, area in units:
    print(f"{name:32} {cells:8d} {area:10.1f}")
