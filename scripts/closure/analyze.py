"""Join the per-corner tree dumps and the DEF wire lengths into leaves.tsv, summaries and maps."""

import collections
import csv
import statistics

import numpy as np

from png_canvas import Canvas, diverging, sequential


def load(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def plain(name):
    return name.replace("\\", "")


def first(value):
    """report_net gives min-max ranges, keep the larger."""
    return float(value.split("-")[-1]) if value not in ("", "nan") else float("nan")


registers = {"ss": load("registers_slow.tsv"), "ff": load("registers_fast.tsv")}
stages = {"ss": {s["inst"]: s for s in load("stages_slow.tsv")}, "ff": {s["inst"]: s for s in load("stages_fast.tsv")}}
wires = {row["net"]: row for row in load("clock_wires.tsv")}
srams = load("srams_slow.tsv")
ports = load("ports_slow.tsv")
fast_by_pin = {row["pin"]: row for row in registers["ff"]}
port_xy = {}
die = None
with open("ports_slow.tsv") as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "die":
            die = [float(v) for v in fields[2:6]]
        else:
            port_xy[fields[1]] = (float(fields[2]), float(fields[3]))


def wire_of(net):
    return wires.get(plain(net), {"total_um": "nan", "met1_um": "nan", "met2_um": "nan", "met3_um": "nan", "met4_um": "nan"})


def path_split(row, corner):
    """Cell delay and wire delay (everything else, from the port) summed along the path."""
    table = stages[corner]
    cells = row["path"].split(",")
    cell = sum(float(table[c]["out_arrival"]) - float(table[c]["in_arrival"]) for c in cells)
    total = float(row["arrival"])
    length = sum(float(wire_of(table[c]["output_net"])["total_um"]) for c in cells)
    return cell, total - cell, length


# per register
out_rows = []
for row in registers["ss"]:
    fast = fast_by_pin[row["pin"]]
    leaf = row["leaf"]
    leaf_ss = stages["ss"][leaf]
    wire = wire_of(row["leaf_net"])
    cells = row["path"].split(",")
    trims = sum(1 for c in cells if c.startswith(("clk_trim_", "clk_skew_")))
    record = {
        "pin": row["pin"], "clock": row["clock"], "x_um": row["x"], "y_um": row["y"],
        "arrival_ss": row["arrival"], "arrival_ff": fast["arrival"],
        "branch": row["gate"], "leaf_buffer": leaf, "leaf_cell": row["leaf_master"].replace("sky130_fd_sc_hd__", ""),
        "leaf_net": row["leaf_net"], "leaf_net_um": wire["total_um"],
        "leaf_met1_um": wire["met1_um"], "leaf_met2_um": wire["met2_um"], "leaf_met3_um": wire["met3_um"],
        "leaf_met4_um": wire["met4_um"], "leaf_fanout": leaf_ss["fanout"],
        "leaf_load_pf": f"{first(leaf_ss['pin_cap']) + first(leaf_ss['wire_cap']):.4f}",
        "leaf_in_slew_ss": leaf_ss["in_slew"], "buffers": row["depth"], "trim_buffers": trims,
    }
    for corner, source in (("ss", row), ("ff", fast)):
        leaf_in = float(source["leaf_in_arrival"])
        leaf_out = float(source["leaf_out_arrival"])
        arrival = float(source["arrival"])
        record[f"root_to_leaf_in_{corner}"] = f"{leaf_in:.4f}"
        record[f"leaf_cell_{corner}"] = f"{leaf_out - leaf_in:.4f}"
        record[f"leaf_wire_{corner}"] = f"{arrival - leaf_out:.4f}"
        cell, wire_delay, length = path_split(source, corner)
        record[f"path_cell_{corner}"] = f"{cell:.4f}"
        record[f"path_wire_{corner}"] = f"{wire_delay:.4f}"
    record["path_net_um"] = f"{length:.0f}"
    record["path"] = row["path"]
    out_rows.append(record)

with open("leaves.tsv", "w") as handle:
    writer = csv.DictWriter(handle, fieldnames=list(out_rows[0].keys()), delimiter="\t", lineterminator="\n")
    writer.writeheader()
    writer.writerows(out_rows)

lines = []


def say(text=""):
    lines.append(text)


def spread(values):
    return min(values), statistics.mean(values), max(values), max(values) - min(values)


# spreads per clock and corner
say("clock arrival at register clock pins, derates off, ns")
say(f"{'group':58s} {'n':>5s} {'ss min':>7s} {'mean':>6s} {'max':>6s} {'skew':>6s} {'%mean':>6s} | {'ff min':>6s} {'mean':>6s} {'max':>6s} {'skew':>6s} {'%mean':>6s}")
groups = collections.OrderedDict()
for clock in ("clk_core", "clk_reg"):
    groups[clock] = [r for r in out_rows if r["clock"] == clock]
    groups[f"  {clock} ungated"] = [r for r in out_rows if r["clock"] == clock and r["branch"] == "ungated"]
    for gate in sorted({r["branch"] for r in out_rows if r["clock"] == clock and r["branch"] != "ungated"}):
        groups["  " + plain(gate)] = [r for r in out_rows if r["branch"] == gate]
for name, rows in groups.items():
    ss = spread([float(r["arrival_ss"]) for r in rows])
    ff = spread([float(r["arrival_ff"]) for r in rows])
    say(f"{name:58s} {len(rows):5d} {ss[0]:7.3f} {ss[1]:6.3f} {ss[2]:6.3f} {ss[3]:6.3f} {100 * ss[3] / ss[1]:5.1f}% | "
        f"{ff[0]:6.3f} {ff[1]:6.3f} {ff[2]:6.3f} {ff[3]:6.3f} {100 * ff[3] / ff[1]:5.1f}%")

core = groups["clk_core"]
free = groups["  clk_core ungated"]
free_mean = {c: statistics.mean(float(r[f"arrival_{c}"]) for r in free) for c in ("ss", "ff")}
core_mean = {c: statistics.mean(float(r[f"arrival_{c}"]) for r in core) for c in ("ss", "ff")}
ratio = core_mean["ss"] / core_mean["ff"]
say()
say(f"ss/ff ratio of mean insertion (clk_core): {ratio:.3f}")

# cell against wire along the paths
say()
say("delay split along the clk_core paths, register means, ns (ss, ff, ss/ff)")
for part in ("path_cell", "path_wire", "root_to_leaf_in", "leaf_cell", "leaf_wire"):
    ss = statistics.mean(float(r[f"{part}_ss"]) for r in core)
    ff = statistics.mean(float(r[f"{part}_ff"]) for r in core)
    sd_ss = statistics.pstdev(float(r[f"{part}_ss"]) for r in core)
    sd_ff = statistics.pstdev(float(r[f"{part}_ff"]) for r in core)
    say(f"  {part:16s} mean {ss:6.3f} {ff:6.3f} x{ss / ff:4.2f}   std across registers {sd_ss:6.3f} {sd_ff:6.3f} x{sd_ss / sd_ff:4.2f}")

all_cells = {"ss": [0.0, 0.0], "ff": [0.0, 0.0]}
for corner in ("ss", "ff"):
    for stage in stages[corner].values():
        all_cells[corner][0] += float(stage["out_arrival"]) - float(stage["in_arrival"])
say()
say("per-stage scaling over all tree cells (ss delay / ff delay), by input slew at ss")
buckets = collections.defaultdict(list)
for name, stage in stages["ss"].items():
    fast = stages["ff"][name]
    cell_ss = float(stage["out_arrival"]) - float(stage["in_arrival"])
    cell_ff = float(fast["out_arrival"]) - float(fast["in_arrival"])
    slew = float(stage["in_slew"])
    bucket = "slew<0.15" if slew < 0.15 else "0.15-0.3" if slew < 0.3 else "0.3-0.5" if slew < 0.5 else "slew>0.5"
    buckets[bucket].append((cell_ss, cell_ff))
for bucket in ("slew<0.15", "0.15-0.3", "0.3-0.5", "slew>0.5"):
    values = buckets.get(bucket, [])
    if values:
        ss = statistics.mean(v[0] for v in values)
        ff = statistics.mean(v[1] for v in values)
        say(f"  {bucket:10s} {len(values):4d} cells, mean cell delay {ss:.3f} ss {ff:.3f} ff, x{ss / ff:.2f}")

# which part explains the ss deviation: fit dev = a*dev_cell + b*dev_wire is exact, so report covariance shares
dev = np.array([float(r["arrival_ss"]) for r in core]) - core_mean["ss"]
cell_dev = np.array([float(r["path_cell_ss"]) for r in core])
cell_dev -= cell_dev.mean()
wire_dev = dev - cell_dev
say()
say(f"share of the ss arrival variance from cell delays {np.dot(cell_dev, dev) / np.dot(dev, dev):.2f}, "
    f"from wire delays {np.dot(wire_dev, dev) / np.dot(dev, dev):.2f}")
dev_ff = np.array([float(r["arrival_ff"]) for r in core]) - core_mean["ff"]
say(f"ss deviation against ff deviation: slope {np.polyfit(dev_ff, dev, 1)[0]:.2f}, correlation {np.corrcoef(dev_ff, dev)[0, 1]:.3f}; "
    f"residual (ss dev - {ratio:.2f} x ff dev) std {np.std(dev - ratio * dev_ff):.3f} ns, range "
    f"{np.min(dev - ratio * dev_ff):+.3f} to {np.max(dev - ratio * dev_ff):+.3f}")

# per leaf buffer
leaf_groups = collections.OrderedDict()
for r in core:
    leaf_groups.setdefault(r["leaf_buffer"], []).append(r)
leaf_rows = []
for leaf, rows in leaf_groups.items():
    stage = stages["ss"][leaf]
    parent = rows[0]["path"].split(",")[1] if "," in rows[0]["path"] else ""
    upper = stages["ss"].get(parent)
    parent_net = wire_of(upper["output_net"]) if upper else {}
    leaf_rows.append({
        "leaf_buffer": leaf, "cell": rows[0]["leaf_cell"], "x_um": stage["x"], "y_um": stage["y"],
        "registers": len(rows), "branch": rows[0]["branch"],
        "mean_ss": statistics.mean(float(r["arrival_ss"]) for r in rows),
        "mean_ff": statistics.mean(float(r["arrival_ff"]) for r in rows),
        "in_slew_ss": float(stage["in_slew"]), "leaf_cell_ss": float(rows[0]["leaf_cell_ss"]),
        "leaf_wire_ss_max": max(float(r["leaf_wire_ss"]) for r in rows),
        "root_to_leaf_in_ss": float(rows[0]["root_to_leaf_in_ss"]),
        "leaf_net_um": float(rows[0]["leaf_net_um"]),
        "leaf_met12_um": float(rows[0]["leaf_met1_um"]) + float(rows[0]["leaf_met2_um"]),
        "buffers": int(rows[0]["buffers"]), "trim_buffers": rows[0]["trim_buffers"],
        "parent": parent, "parent_fanout": upper["fanout"] if upper else "",
        "parent_out_slew_ss": float(upper["out_slew"]) if upper else float("nan"),
        "parent_net_um": float(parent_net.get("total_um", "nan")),
        "parent_met1_um": float(parent_net.get("met1_um", "nan")),
        "port_distance_um": abs(float(stage["x"]) - port_xy["clk_core"][0]) + abs(float(stage["y"]) - port_xy["clk_core"][1]),
    })
leaf_rows.sort(key=lambda r: r["mean_ss"])
with open("leaf_buffers.tsv", "w") as handle:
    fields = list(leaf_rows[0].keys())
    handle.write("\t".join(fields) + "\n")
    for r in leaf_rows:
        handle.write("\t".join(f"{r[f]:.4f}" if isinstance(r[f], float) else str(r[f]) for f in fields) + "\n")

# correlations at ss over leaves
say()
say("correlation of a clk_core leaf's mean ss arrival with (over leaves)")
means = np.array([r["mean_ss"] for r in leaf_rows])
for key in ("port_distance_um", "in_slew_ss", "parent_out_slew_ss", "parent_net_um", "parent_met1_um", "leaf_net_um",
            "leaf_met12_um", "buffers", "leaf_wire_ss_max", "registers"):
    values = np.array([float(r[key]) for r in leaf_rows])
    ok = ~np.isnan(values)
    say(f"  {key:22s} {np.corrcoef(values[ok], means[ok])[0, 1]:+.2f}")

# parents of the late and early leaves
say()
say("branch buffers one level above the leaves: leaves, registers, mean ss, output slew, fanout, net length (met1)")
parents = collections.defaultdict(list)
for r in leaf_rows:
    parents[r["parent"]].append(r)
parent_rows = sorted(parents.items(), key=lambda item: statistics.mean(r["mean_ss"] for r in item[1]))
for name, rows in parent_rows[:6] + [("...", [])] + parent_rows[-8:]:
    if not rows:
        say("  ...")
        continue
    n = sum(r["registers"] for r in rows)
    mean = sum(r["mean_ss"] * r["registers"] for r in rows) / n
    say(f"  {plain(name):44s} {len(rows):3d} {n:4d} {mean:6.3f} {rows[0]['parent_out_slew_ss']:6.3f} {rows[0]['parent_fanout']:>3s} "
        f"{rows[0]['parent_net_um']:6.0f} ({rows[0]['parent_met1_um']:.0f})")

# tails
ordered = sorted(core, key=lambda r: float(r["arrival_ss"]))
tail = max(1, round(0.05 * len(core)))
for title, rows in (("earliest", ordered[:tail]), ("latest", ordered[-tail:])):
    counts = collections.Counter(r["leaf_buffer"] for r in rows)
    say()
    say(f"{title} 5% of clk_core registers at ss ({tail}, arrivals {float(rows[0]['arrival_ss']):.3f} to "
        f"{float(rows[-1]['arrival_ss']):.3f} ns) sit behind these leaf buffers:")
    for leaf, count in sorted(counts.items(), key=lambda item: -item[1]):
        info = next(r for r in leaf_rows if r["leaf_buffer"] == leaf)
        say(f"  {plain(leaf):58s} {count:3d}/{info['registers']:3d}  leaf mean {info['mean_ss']:.3f} ss {info['mean_ff']:.3f} ff, "
            f"parent {plain(info['parent'])}, leaf input slew {info['in_slew_ss']:.3f}, trims {info['trim_buffers']}")

# ideal bounds: pull whole leaves to the clk_core mean
say()
say("ss skew if the N latest / M earliest leaf buffers had their registers moved by a fixed amount (register spread kept within each leaf)")
by_leaf = {leaf: [float(r["arrival_ss"]) for r in rows] for leaf, rows in leaf_groups.items()}
leaf_order = [r["leaf_buffer"] for r in leaf_rows]


def skew_after(late, early, late_shift, early_shift):
    values = []
    for index, leaf in enumerate(leaf_order):
        shift = 0.0
        if index >= len(leaf_order) - late:
            shift = -late_shift
        elif index < early:
            shift = early_shift
        values.extend(v + shift for v in by_leaf[leaf])
    return max(values) - min(values)


say(f"  {'N late':>6s} {'M early':>7s} {'late -0.10':>10s} {'early +0.10':>11s} {'both 0.10':>9s} {'both 0.15':>9s}")
for n, m in ((0, 0), (5, 0), (0, 6), (5, 6), (7, 6), (10, 10), (20, 10), (27, 16)):
    say(f"  {n:6d} {m:7d} {skew_after(n, 0, 0.10, 0):10.3f} {skew_after(0, m, 0, 0.10):11.3f} "
        f"{skew_after(n, m, 0.10, 0.10):9.3f} {skew_after(n, m, 0.15, 0.15):9.3f}")

# lane 0 branch
say()
say("gated branches against the ungated clk_core registers (means, ns)")
for gate in sorted({r["branch"] for r in core if r["branch"] != "ungated"}):
    rows = [r for r in core if r["branch"] == gate]
    ss = statistics.mean(float(r["arrival_ss"]) for r in rows)
    ff = statistics.mean(float(r["arrival_ff"]) for r in rows)
    say(f"  {plain(gate):56s} ss {ss:.3f} ({ss - free_mean['ss']:+.3f})  ff {ff:.3f} ({ff - free_mean['ff']:+.3f})")
say(f"  ungated mean ss {free_mean['ss']:.3f} ff {free_mean['ff']:.3f}")

say()
say("gated path stages at ss (in, out, cell delay, wire delay before the stage, input slew, fanout, output net length with met1+met2)")
lane_paths = {}
for r in core:
    if r["branch"] != "ungated":
        lane_paths.setdefault((r["branch"], r["leaf_buffer"]), r["path"].split(","))
ungated_example = min(free, key=lambda r: abs(float(r["arrival_ss"]) - free_mean["ss"]))
lane_paths[("ungated, register nearest the mean", ungated_example["leaf_buffer"])] = ungated_example["path"].split(",")
for (gate, leaf), cells in sorted(lane_paths.items()):
    say(f"  {plain(gate)} / {plain(leaf)}")
    previous_out = 0.0
    for cell in reversed(cells):
        s = stages["ss"][cell]
        w = wire_of(s["output_net"])
        say(f"    {plain(cell):58s} {s['master'][16:]:11s} {float(s['in_arrival']):6.3f} {float(s['out_arrival']):6.3f} "
            f"{float(s['out_arrival']) - float(s['in_arrival']):6.3f} {float(s['in_arrival']) - previous_out:6.3f} "
            f"{float(s['in_slew']):6.3f} {s['fanout']:>3s} {float(w['total_um']):6.0f} ({float(w['met1_um']) + float(w['met2_um']):.0f})")
        previous_out = float(s["out_arrival"])

with open("summary.txt", "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))

# maps
scale = 0.4
margin = 40
width = int(die[2] * scale) + 2 * margin
height = int(die[3] * scale) + 2 * margin


def to_px(x, y, offset=0):
    return offset + margin + x * scale, margin + (die[3] - y) * scale


def frame(canvas, offset, title):
    canvas.rect(*to_px(0, 0, offset), *to_px(die[2], die[3], offset), (0, 0, 0))
    for sram in srams:
        x0, y0, x1, y1 = (float(sram[k]) for k in ("x0", "y0", "x1", "y1"))
        canvas.rect(*to_px(x0, y0, offset), *to_px(x1, y1, offset), (90, 90, 90), thickness=2)
        label = plain(sram["inst"]).split("/")[1].replace("u_", "")
        canvas.text(to_px(x0, y1, offset)[0] + 6, to_px(x0, y1, offset)[1] + 6, label, (90, 90, 90))
    for port, color in (("clk_core", (0, 0, 0)), ("clk_reg", (0, 130, 0))):
        px, py = to_px(*port_xy[port], offset)
        for k in range(10):
            canvas.rect(px - k, py - 10 + k, px + k, py - 10 + k, color, fill=True)
        canvas.text(px - 20, py - 24, port, color)
    canvas.text(offset + margin, 12, title, (0, 0, 0), scale=3)


def colorbar(canvas, x, y, low, high, palette, label):
    for k in range(200):
        value = k / 199
        canvas.rect(x, y + 199 - k, x + 14, y + 199 - k, palette(value), fill=True)
    canvas.rect(x, y, x + 14, y + 199, (0, 0, 0))
    for value, text in ((0, f"{low:+.2f}" if low < 0 else f"{low:.2f}"), (0.5, f"{(low + high) / 2:.2f}"),
                        (1, f"{high:+.2f}" if low < 0 else f"{high:.2f}")):
        canvas.text(x + 18, y + 199 - int(199 * value) - 5, text)
    canvas.text(x, y + 210, label)


# map 1: ss arrival
canvas = Canvas(width + 190, height)
frame(canvas, 0, "CLK_CORE REGISTER CLOCK ARRIVAL AT SS (NS), DERATES OFF")
low = min(float(r["arrival_ss"]) for r in core)
high = max(float(r["arrival_ss"]) for r in core)
for r in sorted(core, key=lambda r: float(r["arrival_ss"])):
    value = (float(r["arrival_ss"]) - low) / (high - low)
    color = sequential(value)
    px, py = to_px(float(r["x_um"]), float(r["y_um"]))
    if r["branch"] != "ungated":
        canvas.rect(px - 3, py - 3, px + 3, py + 3, (0, 0, 0))
    canvas.dot(px, py, color, radius=2)
for sram in srams:
    px, py = to_px(float(sram["clk0_x"]), float(sram["clk0_y"]))
    canvas.rect(px - 5, py - 5, px + 5, py + 5, sequential((float(sram["clk0_arrival"]) - low) / (high - low)), fill=True)
    canvas.rect(px - 5, py - 5, px + 5, py + 5, (0, 0, 0))
for name in ("clkbuf_5_25_0_clk_core_regs", "clkbuf_5_17_0_clk_core_regs", "clk_side_1", "clk_side_2", "clk_side_3", "clk_clone_1",
             "clkbuf_1_1__f_clk_core"):
    stage = stages["ss"][name]
    px, py = to_px(float(stage["x"]), float(stage["y"]))
    canvas.line(px - 8, py - 8, px + 8, py + 8, (0, 0, 0))
    canvas.line(px - 8, py + 8, px + 8, py - 8, (0, 0, 0))
    canvas.text(px + 10, py + 4, name.replace("_clk_core_regs", "").replace("clkbuf_", "B").replace("_clk_core", "").replace("clk_", ""))
colorbar(canvas, width + 10, margin + 20, low, high, sequential, "NS")
canvas.text(width + 10, margin + 260, "BOXED: GATED")
canvas.text(width + 10, margin + 276, "SQUARE: SRAM CLK0")
canvas.text(width + 10, margin + 292, "X: BRANCH BUFFER")
canvas.save("arrival_ss.png")

# map 2: ss deviation, scaled ff deviation, and their difference
panel = int(die[2] * scale) + 2 * margin
canvas = Canvas(3 * panel + 140, height)
limits = (0.25, 0.25, 0.08)
titles = ("SS ARRIVAL - SS MEAN", f"(FF - FF MEAN) X {ratio:.2f}", "SS DEV - SCALED FF DEV (SCALE +-0.08)")
for index, title in enumerate(titles):
    frame(canvas, index * panel, title)
for r in core:
    ss = float(r["arrival_ss"]) - core_mean["ss"]
    ff = (float(r["arrival_ff"]) - core_mean["ff"]) * ratio
    for index, value in enumerate((ss, ff, ss - ff)):
        px, py = to_px(float(r["x_um"]), float(r["y_um"]), index * panel)
        canvas.dot(px, py, diverging(value / limits[index]), radius=2)
colorbar(canvas, 3 * panel + 10, margin + 20, -0.25, 0.25, lambda v: diverging(2 * v - 1), "NS")
colorbar(canvas, 3 * panel + 10, margin + 300, -0.08, 0.08, lambda v: diverging(2 * v - 1), "PANEL 3")
canvas.save("deviation_ss_ff.png")
print("wrote leaves.tsv leaf_buffers.tsv summary.txt arrival_ss.png deviation_ss_ff.png")
