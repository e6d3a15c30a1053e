"""Merge the per-stage slew facts into slew_nets.tsv and slew_classes.md."""

import bisect
import csv
import math
import os
import re
import statistics
import sys
from collections import defaultdict

from net_routes import route_lengths

BUILD = os.environ.get("BUILD_DIR", os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "build", "flow"))
OUT = os.environ.get("SLEW_OUT", os.path.dirname(os.path.abspath(__file__)))
LIBERTY = os.environ.get(
    "SS_LIBERTY", "/opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
LIMIT = 0.75
TARGET = 0.6
METALS = ["met1", "met2", "met3", "met4", "met5"]


def read_tsv(name):
    with open(os.path.join(OUT, name)) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


# Liberty output transition of the drive cells
def liberty_cells(path, names):
    text = open(path).read()
    tables = {}
    for name in names:
        start = text.find(f'cell ("{name}")')
        if start < 0:
            continue
        end = text.find("\n    cell (", start + 10)
        body = text[start:end]
        pin_start = body.find('pin ("X")')
        if pin_start < 0:
            pin_start = body.find('pin ("Q")')
        body = body[pin_start:]
        found = {}
        for kind in ("rise_transition", "fall_transition"):
            match = re.search(kind + r'\s*\("[^"]*"\)\s*\{\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);\s*values\((.*?)\);',
                              body, re.S)
            index_1 = [float(v) for v in match.group(1).split(",")]
            index_2 = [float(v) for v in match.group(2).split(",")]
            rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
            found[kind] = (index_1, index_2, rows)
        capacitance = None
        pin_a = text.find('pin ("A")', start, end)
        if pin_a >= 0:
            capacitance = float(re.search(r"capacitance : ([0-9.]+);", text[pin_a:end]).group(1))
        found["input_cap"] = capacitance
        tables[name] = found
    return tables


def interpolate(table, slew, load):
    index_1, index_2, rows = table

    def bracket(axis, value):
        position = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        low, high = axis[position - 1], axis[position]
        return position - 1, position, (value - low) / (high - low)

    i0, i1, fraction_i = bracket(index_1, slew)
    j0, j1, fraction_j = bracket(index_2, load)
    top = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fraction_j
    bottom = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fraction_j
    return top + (bottom - top) * fraction_i


def drive_slew(tables, cell, slew, load):
    return max(interpolate(tables[cell][kind], slew, load) for kind in ("rise_transition", "fall_transition"))


# Far-end slew of a driver on a distributed RC wire: the cell's own transition at the
# whole load, combined in quadrature with k times the Elmore delay of the wire. The
# factor k is fitted per net on the measured upsizing trials.
def wire_model(tables, cell, slew_in, resistance, wire_cap, pin_cap, k):
    driver = drive_slew(tables, cell, slew_in, wire_cap + pin_cap)
    elmore = resistance * (wire_cap / 2 + pin_cap) * 1e-3
    return math.hypot(driver, k * elmore)


def fit_k(tables, trials, resistance, wire_cap, pin_cap):
    best = None
    for step in range(1, 400):
        k = step * 0.01
        error = 0
        for trial in trials:
            model = wire_model(tables, trial["trial_master"], float(trial["upstream_worst_slew_ns"]),
                               resistance, wire_cap, pin_cap, k)
            error += (model - float(trial["trial_worst_slew_ns"])) ** 2
        if best is None or error < best[1]:
            best = (k, error)
    k, error = best
    return k, math.sqrt(error / len(trials))


def crossing_macro(row, macros):
    driver = (float(row["driver_x"]), float(row["driver_y"]))
    x_min, y_min, x_max, y_max = (float(v) for v in row["bbox_um"].split(","))
    crossed = []
    for macro in macros:
        mx0, my0, mx1, my1 = (float(macro[key]) for key in ("x_min", "y_min", "x_max", "y_max"))
        vertical = x_min < mx1 and x_max > mx0 and y_min < my0 and y_max > my1
        horizontal = y_min < my1 and y_max > my0 and x_min < mx0 and x_max > mx1
        if vertical or horizontal:
            crossed.append(macro["instance"].split("/")[-2] if "/" in macro["instance"] else macro["instance"])
    return ",".join(crossed)


def classify(row):
    if row["driver_master"].startswith("sky130_fd_sc_hd__sdf") or row["driver_master"].startswith("sky130_fd_sc_hd__df"):
        return "flop_over_macro" if row["crosses"] else "flop_long_route"
    if int(row["srams"]) > 0:
        return "sram_address_diodes"
    if row["crosses"] and row["driver_prefix"]:
        return "buffer_hop_over_macro" if int(row["repair_loads"]) > 0 else "buffer_to_logic_over_macro"
    return "other"


def main():
    routed = read_tsv("slew_route.tsv")
    estimated = {row["net"]: row for row in read_tsv("slew_cts.tsv")}
    macros = read_tsv("slew_macros.tsv")
    pins = read_tsv("slew_pins.tsv")
    trials = defaultdict(list)
    for row in read_tsv("slew_sizing.tsv"):
        trials[row["net"]].append(row)
    without_diodes = {row["net"]: row["worst_without_diodes_ns"] for row in read_tsv("slew_diodes.tsv")}
    groute_diodes = {row["net"]: row["groute_diodes"] for row in read_tsv("slew_groute.tsv")}
    pins_per_net = defaultdict(int)
    for row in pins:
        pins_per_net[row["net"]] += 1
    lengths = route_lengths(os.path.join(BUILD, "6_final.def"), [row["net"] for row in routed])

    buffers = [f"sky130_fd_sc_hd__buf_{n}" for n in (1, 2, 4, 6, 8, 12, 16)]
    tables = liberty_cells(LIBERTY, buffers + ["sky130_fd_sc_hd__sdfxtp_4"])
    diode_text = open(LIBERTY).read()
    diode_at = diode_text.find('cell ("sky130_fd_sc_hd__diode_2")')
    diode_cap = float(re.search(r"rise_capacitance : ([0-9.]+);", diode_text[diode_at:diode_at + 3000]).group(1))

    rows = []
    for row in routed:
        net = row["net"]
        layers, vias = lengths.get(net, ({}, 0))
        if not layers:
            sys.exit(f"no route found in DEF for {net}")
        cts = estimated[net]
        routed_length = sum(layers.get(layer, 0) for layer in METALS)
        wire_cap = float(row["wire_cap_pf"])
        pin_cap = float(row["pin_cap_pf"])
        resistance = float(row["res_ohm"])
        diodes = int(row["diodes"])
        diode_load = diodes * diode_cap
        estimate = float(cts["cts_load_slew_ns"]) if cts["cts_load_slew_ns"] else float("nan")
        worst = float(row["worst_slew_ns"])
        out = dict(row)
        out["crosses"] = crossing_macro(row, macros)
        out["class"] = classify(out)
        out["violating_pins"] = pins_per_net[net]
        out["routed_um"] = round(routed_length, 1)
        for layer in METALS:
            out[f"{layer}_um"] = round(layers.get(layer, 0), 1)
        out["vias"] = vias
        out["detour"] = round(routed_length / float(row["hpwl_um"]), 2)
        out["diode_cap_pf"] = round(diode_load, 5)
        out["diode_share"] = round(diode_load / (wire_cap + pin_cap), 3)
        out["slew_without_diodes_ns"] = without_diodes.get(net, row["worst_slew_ns"])
        out["groute_diodes"] = groute_diodes.get(net, "")
        out["cts_match"] = cts["cts_match"]
        out["cts_wire_cap_pf"] = cts["cts_wire_cap_pf"]
        out["cts_slew_ns"] = cts["cts_load_slew_ns"]
        out["slew_ratio"] = round(worst / estimate, 2)
        out["wire_cap_ratio"] = round(wire_cap / float(cts["cts_wire_cap_pf"]), 2) if cts["cts_wire_cap_pf"] else ""

        # upsizing trials measured on the extracted net
        net_trials = trials.get(net, [])
        upsized = [trial for trial in net_trials if float(trial["trial_worst_slew_ns"]) < TARGET]
        passing = [trial for trial in net_trials if float(trial["trial_worst_slew_ns"]) <= LIMIT]
        strength = lambda trial: int(trial["trial_master"].rsplit("_", 1)[1])
        out["size_for_limit"] = min(passing, key=strength)["trial_master"].replace("sky130_fd_sc_hd__", "") if passing else "none"
        out["size_for_target"] = min(upsized, key=strength)["trial_master"].replace("sky130_fd_sc_hd__", "") if upsized else "none"
        largest = max(net_trials, key=strength) if net_trials else None
        out["largest_trial"] = (f"{largest['trial_master'].replace('sky130_fd_sc_hd__', '')}:"
                                f"{float(largest['trial_worst_slew_ns']):.3f}") if largest else ""

        # one repeater at the middle of the routed wire, both stages buf_4 then buf_8
        load_pins = pin_cap
        fitted = [trial for trial in net_trials if trial["trial_master"] in buffers]
        if fitted:
            k, residual = fit_k(tables, fitted, resistance, wire_cap, load_pins)
            slew_in = float(fitted[0]["upstream_worst_slew_ns"])
        else:
            k, residual, slew_in = 2.0, float("nan"), 0.45
        out["model_k"] = round(k, 2)
        out["model_rms_ns"] = round(residual, 3)
        for repeater in ("buf_4", "buf_8"):
            cell = "sky130_fd_sc_hd__" + repeater
            repeater_cap = tables[cell]["input_cap"]
            first_cell = row["driver_master"] if row["driver_master"] in tables else "sky130_fd_sc_hd__buf_4"
            first = wire_model(tables, first_cell, slew_in, resistance / 2, wire_cap / 2, repeater_cap, k)
            second = wire_model(tables, cell, first, resistance / 2, wire_cap / 2, load_pins, k)
            out[f"repeater_{repeater}_ns"] = round(max(first, second), 3)
        rows.append(out)

    columns = ["class", "net", "violating_pins", "driver_pin", "driver_master", "driver_prefix", "driver_x",
               "driver_y", "loads", "diodes", "srams", "load_prefixes", "worst_pin", "worst_slew_ns",
               "cts_slew_ns", "slew_ratio", "cts_match", "wire_cap_pf", "cts_wire_cap_pf", "wire_cap_ratio",
               "pin_cap_pf", "diode_cap_pf", "diode_share", "groute_diodes", "slew_without_diodes_ns", "res_ohm", "hpwl_um", "bbox_um", "routed_um"] \
        + [f"{layer}_um" for layer in METALS] \
        + ["vias", "detour", "crosses", "size_for_limit", "size_for_target", "largest_trial", "model_k",
           "model_rms_ns", "repeater_buf_4_ns", "repeater_buf_8_ns"]
    with open(os.path.join(OUT, "slew_nets.tsv"), "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for out in sorted(rows, key=lambda r: (r["class"], -float(r["worst_slew_ns"]))):
            value = lambda key: f"{float(out[key]):.1f}" if key == "res_ohm" else str(out[key])
            handle.write("\t".join(value(key) for key in columns) + "\n")

    # class summary for the record
    summary = defaultdict(list)
    for out in rows:
        summary[out["class"]].append(out)
    print(f"pins {sum(pins_per_net.values())} nets {len(rows)} classes {len(summary)} diode_cap_pf {diode_cap}")
    for name, members in sorted(summary.items(), key=lambda item: -len(item[1])):
        ratios = sorted(m["slew_ratio"] for m in members)
        cap_ratios = sorted(m["wire_cap_ratio"] for m in members)
        detours = sorted(m["detour"] for m in members)
        diode_load = sum(m["diode_cap_pf"] for m in members)
        total_load = sum(float(m["wire_cap_pf"]) + float(m["pin_cap_pf"]) for m in members)
        print("\t".join(str(v) for v in [
            name, len(members), sum(m["violating_pins"] for m in members),
            sum(int(m["diodes"]) for m in members), round(diode_load * 1000, 1), round(total_load * 1000, 1),
            round(100 * diode_load / total_load, 1),
            f"{min(ratios)}/{statistics.median(ratios)}/{max(ratios)}",
            f"{min(cap_ratios)}/{statistics.median(cap_ratios)}/{max(cap_ratios)}",
            f"{min(detours)}/{statistics.median(detours)}/{max(detours)}",
            f"{min(float(m['worst_slew_ns']) for m in members):.3f}-{max(float(m['worst_slew_ns']) for m in members):.3f}",
            ",".join(sorted({m['crosses'] for m in members})),
            ",".join(f"{k}x{v}" for k, v in sorted(count_of(m['size_for_target'] for m in members).items())),
            ",".join(f"{k}x{v}" for k, v in sorted(count_of(m['size_for_limit'] for m in members).items())),
            f"{max(m['repeater_buf_4_ns'] for m in members)}",
            f"{max(m['repeater_buf_8_ns'] for m in members)}",
            f"{min(float(m['slew_without_diodes_ns']) for m in members):.3f}-{max(float(m['slew_without_diodes_ns']) for m in members):.3f}",
            f"{min(float(m['res_ohm']) for m in members):.0f}-{max(float(m['res_ohm']) for m in members):.0f}",
            f"{min(m['routed_um'] for m in members):.0f}-{max(m['routed_um'] for m in members):.0f}",
            f"{min(float(m['hpwl_um']) for m in members):.0f}-{max(float(m['hpwl_um']) for m in members):.0f}",
            f"{min(float(m['cts_slew_ns']) for m in members):.3f}-{max(float(m['cts_slew_ns']) for m in members):.3f}",
            f"{min(float(m['wire_cap_pf']) for m in members)*1000:.0f}-{max(float(m['wire_cap_pf']) for m in members)*1000:.0f}",
            f"{min(float(m['cts_wire_cap_pf']) for m in members)*1000:.0f}-{max(float(m['cts_wire_cap_pf']) for m in members)*1000:.0f}",
        ]))


def count_of(values):
    counts = defaultdict(int)
    for value in values:
        counts[value] += 1
    return counts


if __name__ == "__main__":
    main()
