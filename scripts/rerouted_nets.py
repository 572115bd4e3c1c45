#!/usr/bin/env python3
import argparse
import re
import sys


def read_nets(path):
    with open(path) as file:
        text = file.read()
    match = re.search(r"^NETS \d+ ;\s*$(.*?)^END NETS", text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL  {path}: no NETS section")
    nets = {}
    for statement in match.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if not statement.startswith("- "):
            sys.exit(f"FAIL  {path}: a net statement that does not start with '-': {statement[:60]}")
        name = statement[2:].split(" ", 1)[0]
        nets[name] = statement
    if not nets:
        sys.exit(f"FAIL  {path}: the NETS section holds no net")
    return nets


def main():
    parser = argparse.ArgumentParser(description="nets of AFTER whose connections or wires differ from BEFORE's")
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before = read_nets(args.before)
    after = read_nets(args.after)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])

    for name in added:
        print(f"added {name}")
    for name in removed:
        print(f"removed {name}")
    for name in changed:
        print(f"changed {name}")
    print(f"{len(changed) + len(added)} nets rerouted against {args.before} "
          f"({len(changed)} changed, {len(added)} added, {len(removed)} removed, of {len(after)})")


if __name__ == "__main__":
    main()
