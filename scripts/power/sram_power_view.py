#!/usr/bin/env python3
"""Copy of an SRAM Liberty view without its clock-to-output arcs, for power analysis only."""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sram_power_view.py VIEW.lib COPY.lib")
    lines = open(sys.argv[1]).read().split("\n")

    kept = []
    dropped = 0
    index = 0
    while index < len(lines):
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[index]):
            depth = 0
            end = index
            while True:
                depth += lines[end].count("{") - lines[end].count("}")
                if depth == 0:
                    break
                end += 1
            group = lines[index:end + 1]
            if any(re.search(r"timing_type\s*:\s*(falling|rising)_edge", line) for line in group):
                dropped += 1
                index = end + 1
                continue
        kept.append(lines[index])
        index += 1

    if dropped == 0:
        sys.exit("no clock-to-output arcs found in %s" % sys.argv[1])
    open(sys.argv[2], "w").write("\n".join(kept))
    print("%s: %d clock-to-output arcs left out" % (sys.argv[2], dropped))


if __name__ == "__main__":
    main()
