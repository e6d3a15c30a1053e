#!/usr/bin/env python3
"""Trace the scan chains of a gate-level srp netlist and write the shift test's inputs."""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
CELL_PREFIX = "sky130_fd_sc_hd__"
BUFFERS = re.compile(r"buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|dlybuf\w*")
INVERTERS = re.compile(r"inv|clkinv|clkinvlp")


def net_name(text):
    """Escaped names keep their backslash, so that \\a[0] and bit 0 of a stay apart."""
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def output_pins(paths):
    """Output pins of every cell and macro, from their Verilog models."""
    outputs = {}
    module = None
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs.setdefault(module, set())
                continue
            match = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
            if match and module:
                outputs[module].update(pin.strip() for pin in match.group(1).split(","))
    return outputs


def split_statements(body):
    """Split on semicolons outside escaped names, which end at white space."""
    statements = []
    position = 0
    for match in re.finditer(r"\\\S+\s|;", body):
        if match.group(0) == ";":
            statements.append(body[position:match.start()].strip())
            position = match.end()
    statements.append(body[position:].strip())
    return [statement for statement in statements if statement]


def parse_netlist(path, top):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        raise SystemExit(f"scan_chains: no module {top} in {path}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise SystemExit(f"scan_chains: module {top} has no endmodule")

    instances = {}
    assigns = []
    unparsed = []
    statements = split_statements(text[start.end():end])
    for statement in statements[1:]:
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        if keyword == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if match:
                assigns.append((net_name(match.group(1)), net_name(match.group(2))))
            else:
                unparsed.append(statement)
            continue
        match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement, re.S)
        if not match:
            unparsed.append(statement)
            continue
        master, name, pin_list = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)", pin_list, re.S):
            value = pin.group(2).strip()
            if value.startswith("{"):
                pins[pin.group(1)] = [net_name(part.group(0))
                                      for part in re.finditer(r"\\\S+\s*|[^,\s][^,]*", value[1:-1])]
            elif value:
                pins[pin.group(1)] = net_name(value)
        instances[net_name(name)] = (master, pins)
    if unparsed:
        sample = " | ".join(statement[:80] for statement in unparsed[:3])
        raise SystemExit(f"scan_chains: {len(unparsed)} statements not understood: {sample}")
    return instances, assigns


def base_name(master):
    name = master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else master
    return re.sub(r"_\d+$", "", name)


def latency(chain):
    """Shift cycles from scan_in to scan_out, counted in quarter periods.

    The testbench drives scan_in and samples scan_out a quarter period after the falling
    edge. Rising edges fall at 4n + 2 and falling edges at 4n + 4, so a negative-edge flop
    after a positive-edge one adds no cycle.
    """
    time = 1
    for element in chain:
        if element[0] != "flop":
            continue
        if element[2]:
            time = 4 * (time // 4 + 1)
        else:
            time = 4 * ((time - 2) // 4 + 1) + 2
    return (time - 1) // 4 + 1 if chain else 0


def trace(instances, assigns, outputs):
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in outputs:
            raise SystemExit(f"scan_chains: no model for {master} ({name})")
        for pin, net in pins.items():
            if pin in outputs[master]:
                for bit in net if isinstance(net, list) else [net]:
                    drivers.setdefault(bit, []).append((name, pin))
    for target, source in assigns:
        drivers.setdefault(target, []).append(("assign", source))
    scan_flops = {name for name, (master, pins) in instances.items() if "SCD" in pins}

    def link(name, pin):
        """One step back through a driver: the element passed, the next net, or a fault."""
        if name == "assign":
            return None, pin, None
        master, pins = instances[name]
        kind = base_name(master)
        if name in scan_flops and pin in ("Q", "Q_N"):
            if "SCD" not in pins:
                return None, None, f"{name} has no SCD connection"
            return ("flop", name, "CLK_N" in pins, pin == "Q_N"), pins["SCD"], None
        if BUFFERS.fullmatch(kind) or INVERTERS.fullmatch(kind):
            if "A" not in pins:
                return None, None, f"{name} ({master}) has no input"
            return ("buffer", name, False, bool(INVERTERS.fullmatch(kind))), pins["A"], None
        return None, None, f"driven by {name} ({master}) pin {pin}"

    def walk(net, chain, seen):
        """Walk back from a net to scan_in, giving the elements in shift order and the first fault."""
        elements = []
        while True:
            if re.fullmatch(r"scan_in\[\d+\]", net):
                return elements[::-1], None if net == f"scan_in[{chain}]" else f"reaches {net}"
            found = drivers.get(net, [])
            if not found:
                return elements[::-1], f"net {net} has no driver"

            # A net with several drivers is reported, and the walk goes on along the driver
            # that leads back to scan_in, so that the simulation still gets the length.
            if len(found) > 1:
                clash = f"net {net} has {len(found)} drivers: " + ", ".join(
                    f"assign from {pin}" if name == "assign" else f"{name}/{pin}" for name, pin in found)
                best = None
                for name, pin in found:
                    element, source, problem = link(name, pin)
                    if source is None:
                        continue
                    branch, problem = walk(source, chain, set(seen))
                    branch += [element] if element else []
                    rank = (problem is None, len(branch))
                    if best is None or rank > best[0]:
                        best = (rank, branch)
                return (best[1] if best else []) + elements[::-1], clash

            element, source, problem = link(*found[0])
            if problem:
                after = f", feeding {elements[-1][1]}" if elements else ""
                return elements[::-1], f"net {net}{after}: {problem}"
            if element and element[0] == "flop":
                if element[1] in seen:
                    return elements[::-1], f"loops at {element[1]}"
                seen.add(element[1])
            if element:
                elements.append(element)
            net = source

    chains = []
    owner = {}
    for chain in range(CHAINS):
        elements, problem = walk(f"scan_out[{chain}]", chain, set())
        flops = [element[1] for element in elements if element[0] == "flop"]
        for name in flops:
            if name in owner:
                problem = problem or f"{name} is also on chain {owner[name]}"
            owner.setdefault(name, chain)
        chains.append({
            "flops": flops,
            "buffers": sum(element[0] == "buffer" and not element[3] for element in elements),
            "inversions": sum(element[3] for element in elements),
            "latency": latency(elements),
            "problem": problem,
        })
    return chains, scan_flops


def sram_stubs(paths):
    """Port lists of the SRAM models, without their contents."""
    stubs = []
    for path in paths:
        header = []
        for line in Path(path).read_text(errors="replace").splitlines():
            if not header and not re.match(r"\s*module\s+\w+", line):
                continue
            if re.match(r"\s*(reg|always|initial|wire|assign|integer)\b", line):
                break
            header.append(line)
        if not header:
            raise SystemExit(f"scan_chains: no module in {path}")
        stubs.append("\n".join(header) + "\nendmodule\n")
    return "\n".join(stubs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="srp")
    parser.add_argument("--cells", nargs="+", required=True, help="cell library Verilog")
    parser.add_argument("--macros", nargs="+", required=True, help="SRAM Verilog models")
    arguments = parser.parse_args()

    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    outputs = output_pins(arguments.cells + arguments.macros)
    instances, assigns = parse_netlist(arguments.netlist, arguments.top)
    chains, scan_flops = trace(instances, assigns, outputs)

    status = 0
    plusargs = []
    with open(output / "chains.txt", "w") as listing:
        for chain, found in enumerate(chains):
            line = (f"chain {chain}: {len(found['flops'])} flops, {found['latency']} shift cycles, "
                    f"{found['buffers']} buffers, {found['inversions']} inversions")
            if found["problem"]:
                line += f", TRACE FAIL: {found['problem']}"
                status = 1
            print(line)
            listing.write(f"# {line}\n")
            for position, name in enumerate(found["flops"]):
                listing.write(f"{chain} {position} {name}\n")
            plusargs += [f"+length{chain}={found['latency']}", f"+invert{chain}={found['inversions'] % 2}"]

    chained = sum(len(found["flops"]) for found in chains)
    print(f"chained flops: {chained} of {len(scan_flops)} scan flops")
    if chained != len(scan_flops):
        print(f"TRACE FAIL: {len(scan_flops) - chained} scan flops are on no complete chain")
        status = 1

    (output / "sram_stubs.v").write_text(sram_stubs(arguments.macros))
    (output / "chains.args").write_text("\n".join(plusargs) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
