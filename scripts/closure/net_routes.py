"""Routed length per layer of selected nets, read from the DEF NETS section."""

import re
import sys
from collections import defaultdict

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]


def unescape(name):
    return name.replace("\\", "")


def parse_points(text):
    points = []
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text):
        previous = points[-1] if points else (None, None)
        points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
    return points


def statement_length(statement):
    """Return (layer, length in DEF units, vias) of one ROUTED/NEW statement."""
    tokens = statement.split()
    layer = tokens[1]
    body = " ".join(tokens[2:])
    if body.startswith("RECT") or body.startswith("VIRTUAL"):
        return layer, 0, 0
    points = parse_points(body)
    length = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        length += abs(x1 - x0) + abs(y1 - y0)
    tail = re.sub(r"\([^)]*\)", " ", body).split()
    vias = sum(1 for token in tail if token not in ("MASK",) and not token.isdigit())
    return layer, length, vias


def route_lengths(def_path, wanted):
    wanted = set(wanted)
    found = {}
    units = 1000
    in_nets = False
    current = None
    buffer = []

    def finish():
        if current is None:
            return
        text = " ".join(buffer)
        lengths = defaultdict(float)
        vias = 0
        for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
            part = part.split("+")[0].split(";")[0]
            layer, length, via_count = statement_length("X " + part.strip())
            lengths[layer] += length / units
            vias += via_count
        found[current] = (dict(lengths), vias)

    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                finish()
                break
            elif in_nets:
                stripped = line.strip()
                if stripped.startswith("- "):
                    finish()
                    name = unescape(stripped.split()[1])
                    current = name if name in wanted else None
                    buffer = [stripped] if current else []
                elif current is not None:
                    buffer.append(stripped)
    return found


if __name__ == "__main__":
    def_path, *nets = sys.argv[1:]
    for net, (lengths, vias) in route_lengths(def_path, nets).items():
        print(net, round(sum(lengths.values()), 1), {k: round(v, 1) for k, v in lengths.items()}, vias)
