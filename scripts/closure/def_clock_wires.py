"""Routed length per layer of every clock net (USE CLOCK) in a DEF, written as a TSV."""

import re
import sys

def_path, out_path = sys.argv[1], sys.argv[2]
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
layers = ("li1", "met1", "met2", "met3", "met4", "met5")


def segment_length(text, units):
    parts = text.split()
    if not parts or parts[0] not in layers:
        return None, 0.0
    layer = parts[0]
    rest = text[len(layer):]
    if "RECT" in rest or "VIRTUAL" in rest:
        return layer, 0.0
    points = point.findall(rest)
    total = 0.0
    x0 = y0 = None
    for xs, ys in points:
        x = x0 if xs == "*" else float(xs)
        y = y0 if ys == "*" else float(ys)
        if x0 is not None:
            total += abs(x - x0) + abs(y - y0)
        x0, y0 = x, y
    return layer, total / units


units = 1000.0
rows = []
with open(def_path) as handle:
    in_nets = False
    net = None
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith("END NETS"):
            break
        stripped = line.strip()
        if stripped.startswith("- "):
            net = {"name": stripped.split()[1].replace("\\", ""), "clock": False,
                   "lengths": dict.fromkeys(layers, 0.0), "vias": 0, "text": []}
        if net is None:
            continue
        if "+ USE CLOCK" in stripped:
            net["clock"] = True
        body = stripped
        for key in ("+ ROUTED", "NEW"):
            if body.startswith(key):
                body = body[len(key):].strip()
                layer, length = segment_length(body, units)
                if layer:
                    net["lengths"][layer] += length
                    if re.search(r"\)\s+\w+_PR", body) or re.search(r"\)\s+M\dM\d", body):
                        net["vias"] += 1
        if stripped.endswith(";"):
            if net["clock"]:
                rows.append(net)
            net = None

with open(out_path, "w") as out:
    out.write("net\ttotal_um\t" + "\t".join(f"{layer}_um" for layer in layers) + "\tvias\n")
    for net in rows:
        total = sum(net["lengths"].values())
        out.write(net["name"] + f"\t{total:.1f}\t" + "\t".join(f"{net['lengths'][layer]:.1f}" for layer in layers)
                  + f"\t{net['vias']}\n")
print(f"{len(rows)} clock nets written to {out_path}")
