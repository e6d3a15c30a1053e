#!/usr/bin/env python3
"""Power of a sign-off run's power/instances.tsv by unit and by cell class."""
import argparse
import collections
import csv
import re
import sys

CLASSES = ["SRAM macro", "clock buffer", "clock gate", "flop", "logic"]


def cell_class(cell):
    if cell.startswith("sky130_sram_"):
        return "SRAM macro"
    name = cell.split("__")[-1]
    if re.match(r"s?dlclkp", name):
        return "clock gate"
    if re.match(r"(clkbuf|clkinv|clkdlybuf)", name):
        return "clock buffer"
    if re.match(r"(s?dfx|s?dfr|s?dfs|sdfb|dfb|edf|sedf|dlx|dlr|dlt|dfrtp)", name):
        return "flop"
    return "logic"


def unit_of(instance):
    lane = re.match(r"(clkbuf_\w+_)?u_correlator/gen_lane\[(\d+)\]\.u_lane/", instance)
    if lane:
        return "u_correlator lane %s" % lane.group(2)
    if re.match(r"u_correlator/u_pair_bank\d/", instance):
        return "u_correlator pair banks"
    if "/" in instance:
        top = instance.split("/")[0]
        return top if top != "u_correlator" else "u_correlator control"
    return "clock tree and top level"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="power/instances.tsv")
    parser.add_argument("--macro-mw", type=float, default=5.0,
                        help="added to each SRAM instance, as the sign-off configuration does")
    args = parser.parse_args()

    power = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    macros = 0
    with open(args.table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            milliwatts = float(row["total_w"]) * 1e3
            kind = cell_class(row["cell"])
            if kind == "SRAM macro":
                macros += 1
            power[unit_of(row["instance"])][kind] += milliwatts
            counts[kind] += 1
    if not power:
        sys.exit("no instances in %s" % args.table)

    total = {kind: sum(unit[kind] for unit in power.values()) for kind in CLASSES}
    cells = sum(total.values())
    print("cell class, mW (instances)")
    for kind in CLASSES:
        print("%-14s %8.3f  (%d)" % (kind, total[kind], counts[kind]))
    print("%-14s %8.3f" % ("cells", cells))
    print("%-14s %8.3f  (%d x %.1f mW)" % ("SRAM allowance", macros * args.macro_mw, macros, args.macro_mw))
    print("%-14s %8.3f" % ("total", cells + macros * args.macro_mw))
    print()
    print("%-26s %8s" % ("unit, mW", "all") + "".join(" %12s" % kind for kind in CLASSES))
    for unit, split in sorted(power.items(), key=lambda item: -sum(item[1].values())):
        print("%-26s %8.3f" % (unit, sum(split.values())) + "".join(" %12.3f" % split[kind] for kind in CLASSES))


if __name__ == "__main__":
    main()
