import bisect
import gzip
import math
import re


def parse_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = re.sub(r"/\*.*?\*/", " ", file.read(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                while tokens[position] != ";":
                    position += 1
                position += 1
                node["attributes"][name] = value.strip('"')
                continue
            values = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    values.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                child = group()
                position += 1
                child.update(kind=name, names=values)
                node["groups"].append(child)
            else:
                node["attributes"][name] = values
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        return node

    return group()["groups"][0]


def groups(node, kind):
    return [child for child in node["groups"] if child["kind"] == kind]


def lookup(table, templates, point):
    template = templates.get(table["names"][0], {})
    axes = []
    for axis in (1, 2, 3):
        index = table["attributes"].get(f"index_{axis}") or template.get(f"index_{axis}")
        if index:
            axes.append(([float(value) for value in index[0].split(",")], point[template[f"variable_{axis}"]]))
    values = [float(value) for row in table["attributes"]["values"] for value in row.split(",")]

    def at(offset, axes):
        if not axes:
            return values[offset]
        (index, value), rest = axes[0], axes[1:]
        stride = math.prod(len(other) for other, _ in rest)
        if len(index) == 1:
            return at(offset, rest)
        upper = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
        low = at(offset + (upper - 1) * stride, rest)
        high = at(offset + upper * stride, rest)
        return low + (high - low) * (value - index[upper - 1]) / (index[upper] - index[upper - 1])

    return at(0, axes)
