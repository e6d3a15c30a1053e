#!/usr/bin/env python3
"""Register bank loads, bit toggles and unit waits of srp from one Verilator run."""
import argparse
import collections
import json
import os
import re
import sys

SEGMENTS = 8


def fail(message):
    sys.exit("BANK ACTIVITY FAIL: %s" % message)


# units and their waiting conditions
# A condition is an SV expression on the unit's own registers and ports, sampled once a
# cycle in the unit's scope. $name is a signal there, $any(name) ORs every bit of a vector or
# unpacked array, and $enum(ITEM) is the value of an enum item of the scope's module.
UNITS = [
    {
        "name": "intake",
        "instances": ["u_intake"],
        "clock": "clk_core",
        "waiting": "!($spec_valid && $spec_ready) && !$port_valid && !$any(stage_valid)"
                   " && !$phase_rd_en && !$u_phase_bank0.read_taken && !$u_phase_bank1.read_taken"
                   " && !$any(buffer_release)",
        "means": "no word accepted or in the port register or CORDIC, no phase bank read",
    },
    {
        "name": "pair builder",
        "instances": ["u_pair_builder"],
        "clock": "clk_core",
        "waiting": "!$busy && !$build_start",
        "means": "busy low (no build between build_start and build_done)",
    },
    {
        "name": "delay unit",
        "instances": ["u_delay"],
        "clock": "clk_core",
        "waiting": "($state == $enum(IDLE) || ($state == $enum(WAIT) && !$next_free))"
                   " && !$pass_start && !$rotation_valid && !$step_pending && !$any(stage_valid)"
                   " && !$uy_pending && !$operand_valid && !$partial_valid && !$sum_valid"
                   " && !$phasor_valid",
        "means": "IDLE, or WAIT without next_free, with CORDIC, multiplier and bus empty",
    },
    {
        "name": "correlator control",
        "instances": ["u_correlator"],
        "clock": "clk_core",
        "waiting": "!$issue_active && !$pass_start && !$start_coarse && !$start_fine"
                   " && !($frame_start && $state == $enum(IDLE)) && !$any(read_bin) && !$any(read_load)"
                   " && !$bin_valid && !$load_next && !$any(sum_settling) && !$reading"
                   " && !$result_valid && !$pass_end && !$coarse_done && !$phasor_valid",
        "means": "no pass starting, no bin issued, nothing in the read, broadcast or readout registers",
    },
    {
        "name": "pair bank wrappers",
        "instances": ["u_correlator.u_pair_bank%d" % bank for bank in range(4)],
        "scope": "u_correlator",
        "clock": "clk_core",
        "waiting": " && ".join("!$u_pair_bank%d.en && !$u_pair_bank%d.read_taken" % (bank, bank)
                               for bank in range(4)),
        "means": "no pair bank enabled and no read data due",
    },
    {
        "name": "peak search",
        "instances": ["u_peak"],
        "clock": "clk_core",
        "waiting": "$scan_state == $enum(SCAN_IDLE) && !$coarse_done && !$frame_start"
                   " && !$result_valid && !$result_write && !$insert_busy && !$any(tag_step)"
                   " && !$window_req && !$window_stage1 && !$window_stage2"
                   " && !($refined_valid && $refined_ready)",
        "means": "SCAN_IDLE, no result written, no insertion walk, no window read",
    },
    {
        "name": "talker",
        "instances": ["u_talker"],
        "clock": "clk_core",
        "waiting": "$state == $enum(TALK_IDLE) && !$refined_valid && !$frame_start",
        "means": "TALK_IDLE, no refined peaks offered, no frame start",
    },
    {
        "name": "report",
        "instances": ["u_report"],
        "clock": "clk_core",
        "waiting": "!$rpt_valid && !$report_valid",
        "means": "report buffer empty and no report offered",
    },
    {
        "name": "frame control",
        "instances": ["u_frame_ctrl"],
        "clock": "clk_core",
        "waiting": "!$busy && !$start && !$frame_start",
        "means": "busy low (no frame in process) and no frame starting",
    },
    {
        "name": "register file",
        "instances": ["u_regs"],
        "clock": "clk_core",
        "waiting": "!$cross_req && !$u_request_sync.first_stage && !$request_seen && !$cross_done"
                   " && !$window_req && !$load && $core_ready",
        "means": "no request in the synchronizer, no access, window read or shadow load",
    },
    {
        "name": "core reset synchronizer",
        "instances": ["u_reset_core"],
        "clock": "clk_core",
        "waiting": "$rst_n",
        "means": "reset released",
    },
    {
        "name": "register port",
        "instances": ["u_reg_port"],
        "clock": "clk_reg",
        "waiting": "!$reg_req && !$cross_req && !$reg_ack && !$done_seen && $ready_seen",
        "means": "no host request and no crossing in flight",
    },
    {
        "name": "port reset synchronizer",
        "instances": ["u_reset_reg"],
        "clock": "clk_reg",
        "waiting": "$rst_n",
        "means": "reset released",
    },
]

LANE_UNIT = {
    "clock": "clk_core",
    "waiting": "!$bin_ahead && !$load_ahead && !$bin_valid && !$load_next && !$copy_valid"
               " && !$term_valid && !$bus_hit",
    "means": "no bin or reload broadcast or announced, none in copy or term, no phasor word",
}

CORRELATOR_STATES = ["IDLE", "BUILD", "COARSE", "SCAN", "FINE"]


# Verilator's JSON tree
class Tree:
    def __init__(self, tree_path, meta_path):
        with open(tree_path) as handle:
            self.root = json.load(handle)
        with open(meta_path) as handle:
            self.files = json.load(handle)["files"]
        self.nodes = {}
        self.enums = collections.defaultdict(dict)
        self.index(self.root)

    def index(self, node):
        if isinstance(node, dict):
            if "addr" in node:
                self.nodes[node["addr"]] = node
            if node.get("type") == "ENUMDTYPE":
                module, _, _ = node["name"].partition(".")
                for item in node.get("itemsp", []):
                    self.enums[module].setdefault(item["name"], []).append((item, node))
            for value in node.values():
                if isinstance(value, (dict, list)):
                    self.index(value)
        elif isinstance(node, list):
            for child in node:
                self.index(child)

    def file_of(self, node):
        return self.files[node["loc"].split(",")[0]]["filename"]

    def width(self, address):
        node = self.nodes[address]
        kind = node["type"]
        if kind == "BASICDTYPE":
            if "range" in node:
                high, low = (int(part) for part in node["range"].split(":"))
                return abs(high - low) + 1
            sizes = {"logic": 1, "bit": 1, "reg": 1, "int": 32, "integer": 32, "byte": 8,
                     "shortint": 16, "longint": 64}
            if node["keyword"] not in sizes:
                fail("no width for basic type %s" % node["keyword"])
            return sizes[node["keyword"]]
        if kind in ("REFDTYPE", "ENUMDTYPE", "MEMBERDTYPE"):
            return self.width(node["refDTypep"])
        if kind == "PACKARRAYDTYPE":
            return range_count(node["declRange"]) * self.width(node["refDTypep"])
        if kind == "STRUCTDTYPE" and node.get("packed"):
            return sum(self.width(member["addr"]) for member in node["membersp"])
        fail("no width for type %s" % kind)

    def resolved(self, address):
        node = self.nodes[address]
        while node["type"] == "REFDTYPE":
            node = self.nodes[node["refDTypep"]]
        return node


def range_count(text):
    high, low = (int(part) for part in text.strip("[]").split(":"))
    return abs(high - low) + 1


def range_bounds(text):
    return tuple(int(part) for part in text.strip("[]").split(":"))


def walk(node, visit):
    if isinstance(node, dict):
        visit(node)
        for value in node.values():
            if isinstance(value, (dict, list)):
                walk(value, visit)
    elif isinstance(node, list):
        for child in node:
            walk(child, visit)


def module_items(items, scope=""):
    for item in items:
        if item["type"] == "GENBLOCK":
            name = item["name"]
            inner = scope + name + "." if name else scope
            yield from module_items(item.get("itemsp", []), inner)
        else:
            yield scope, item


def constant_value(node):
    if node["type"] != "CONST":
        return None
    match = re.match(r"(\d+)?'s?([hdbo])([0-9a-fA-F_]+)$", node["name"])
    if not match:
        fail("unparsed constant %s" % node["name"])
    base = {"h": 16, "d": 10, "b": 2, "o": 8}[match.group(2)]
    return int(match.group(3).replace("_", ""), base)


# register banks of one module
class Module:
    def __init__(self, tree, node):
        self.tree = tree
        self.node = node
        self.name = node["origName"]
        self.variables = {}
        self.cells = []
        self.blocks = []
        for scope, item in module_items(node.get("stmtsp", [])):
            if item["type"] == "VAR":
                self.variables[item["addr"]] = dict(item, scope=scope)
            elif item["type"] == "CELL":
                self.cells.append((scope, item))
            elif item["type"] == "ALWAYS":
                self.check_always(item)
                if item.get("keyword") == "always_ff":
                    self.blocks.append(item)

    # Verilator keeps the samples of $past in an always block of its own, which is no RTL.
    def check_always(self, item):
        if item.get("keyword") in ("always_ff", "always_comb", "cont_assign"):
            return
        edges = []
        walk(item.get("sentreep", []),
             lambda node: edges.append(node) if node.get("edgeType") in ("POS", "NEG") else None)
        if not edges:
            return
        targets = []
        walk(item.get("stmtsp", []),
             lambda node: targets.append(node["varp"])
             if node.get("type") == "VARREF" and node.get("access") == "WR" else None)
        if not all(self.tree.nodes[target]["name"].startswith("_Vpast_") for target in targets):
            fail("%s has an edge-triggered always that is not always_ff" % self.name)

    def clock_of(self, block):
        items = block["sentreep"][0]["sensesp"]
        if items[0].get("edgeType") != "POS":
            fail("%s has an always_ff whose first event is not a rising edge" % self.name)
        return items[0]["sensp"][0]["varp"]

    def writes(self, block):
        local = set()
        walk(block, lambda node: local.add(node["addr"]) if node.get("type") == "VAR" else None)
        found = []

        def visit(node):
            if node.get("type") in ("ASSIGNDLY", "ASSIGN"):
                target = self.target(node["lhsp"][0])
                if target and target[0] not in local:
                    found.append(target)

        walk(block.get("stmtsp", []), visit)
        return found

    def target(self, node):
        kind = node["type"]
        if kind == "VARREF":
            return node["varp"], None
        if kind == "ARRAYSEL":
            inner = self.target(node["fromp"][0])
            index = constant_value(node["bitp"][0])
            if inner[1] is not None or index is None:
                return inner[0], "dynamic"
            return inner[0], ("element", index)
        if kind == "SEL":
            inner = self.target(node["fromp"][0])
            low = constant_value(node["lsbp"][0])
            if inner[1] is not None or low is None:
                return inner[0], "dynamic"
            return inner[0], ("bits", low, node["widthConst"])
        fail("%s writes through an unhandled %s" % (self.name, kind))

    def banks(self):
        per_variable = collections.defaultdict(list)
        for block in self.blocks:
            clock = self.clock_of(block)
            portions = collections.defaultdict(set)
            for variable, portion in self.writes(block):
                portions[variable].add(portion)
            for variable, parts in portions.items():
                per_variable[variable].append((clock, parts))

        banks = []
        for variable, writers in per_variable.items():
            declaration = self.variables.get(variable)
            if declaration is None:
                fail("%s writes a register that is not declared in the module" % self.name)
            name = declaration["scope"] + declaration["name"]
            if len(writers) == 1:
                clock, _ = writers[0]
                banks.append(self.whole_bank(name, declaration, clock))
                continue
            for clock, parts in writers:
                if None in parts or "dynamic" in parts:
                    fail("%s.%s is written by several always_ff blocks, one of them whole or at a"
                         " variable index" % (self.name, name))
                banks.append(self.part_bank(name, declaration, clock, sorted(parts)))
        return banks

    def whole_bank(self, name, declaration, clock):
        dtype = self.tree.resolved(declaration["dtypep"])
        if dtype["type"] == "UNPACKARRAYDTYPE":
            element = self.tree.resolved(dtype["refDTypep"])
            if element["type"] == "UNPACKARRAYDTYPE":
                fail("%s.%s has more than one unpacked dimension" % (self.name, name))
            first, last = range_bounds(dtype["declRange"])
            indices = range(first, last + 1) if first <= last else range(first, last - 1, -1)
            parts = ["%s[%d]" % (name, index) for index in indices]
            width = len(parts) * self.tree.width(element["addr"])
            return {"name": name, "parts": parts, "width": width, "clock": clock}
        return {"name": name, "parts": [name], "width": self.tree.width(dtype["addr"]), "clock": clock}

    def part_bank(self, name, declaration, clock, parts):
        dtype = self.tree.resolved(declaration["dtypep"])
        texts = []
        width = 0
        labels = []
        for part in parts:
            if part[0] == "element":
                if dtype["type"] != "UNPACKARRAYDTYPE":
                    fail("%s.%s is indexed like an array but is packed" % (self.name, name))
                first, last = range_bounds(dtype["declRange"])
                index = min(first, last) + part[1]
                texts.append("%s[%d]" % (name, index))
                labels.append("[%d]" % index)
                width += self.tree.width(dtype["refDTypep"])
            else:
                high, low = range_bounds(self.packed_range(dtype, name))
                if high < low:
                    fail("%s.%s has an ascending packed range" % (self.name, name))
                lsb = low + part[1]
                texts.append("%s[%d:%d]" % (name, lsb + part[2] - 1, lsb))
                labels.append("[%d:%d]" % (lsb + part[2] - 1, lsb))
                width += part[2]
        return {"name": name + "".join(labels), "parts": texts, "width": width, "clock": clock}

    def packed_range(self, dtype, name):
        if dtype["type"] == "BASICDTYPE" and "range" in dtype:
            return "[%s]" % dtype["range"]
        if dtype["type"] == "PACKARRAYDTYPE":
            return dtype["declRange"]
        fail("%s.%s: no packed range for a part select" % (self.name, name))

    def enum_value(self, name):
        found = self.tree.enums[self.name].get(name, [])
        if len(found) != 1:
            fail("%s has %d enum items named %s" % (self.name, len(found), name))
        item, dtype = found[0]
        value = constant_value(item["valuep"][0])
        return "%d'd%d" % (self.tree.width(dtype["addr"]), value)


# instances below srp
class Design:
    def __init__(self, tree, rtl_files, top):
        self.tree = tree
        self.modules = {}
        for node in tree.root["modulesp"]:
            if tree.file_of(node) in rtl_files:
                self.modules[node["addr"]] = Module(tree, node)
        tops = [address for address, module in self.modules.items() if module.node["name"] == top]
        if len(tops) != 1:
            fail("top module %s not found in the tree" % top)
        self.instances = {}
        self.parents = {}
        self.add_instance("", tops[0], None, None)

    def add_instance(self, path, address, parent, cell):
        self.instances[path] = address
        self.parents[path] = (parent, cell)
        for scope, child in self.modules[address].cells:
            if child["modp"] in self.modules:
                child_path = (path + "." if path else "") + scope + child["name"]
                self.add_instance(child_path, child["modp"], path, child)

    def clock_root(self, path, variable):
        module = self.modules[self.instances[path]]
        declaration = module.variables[variable]
        if declaration.get("direction") == "INPUT":
            parent, cell = self.parents[path]
            if parent is None:
                return declaration["name"], None
            for pin in cell["pinsp"]:
                if pin["modVarp"] == variable:
                    expression = pin["exprp"][0]
                    if expression["type"] != "VARREF":
                        fail("clock pin %s of %s is not a plain net" % (declaration["name"], path))
                    return self.clock_root(parent, expression["varp"])
            fail("clock %s of %s is unconnected" % (declaration["name"], path))
        for scope, cell in module.cells:
            for pin in cell["pinsp"]:
                expression = pin["exprp"][0] if pin["exprp"] else None
                driven = expression is not None and expression.get("varp") == variable
                if driven and self.tree.nodes[pin["modVarp"]].get("direction") == "OUTPUT":
                    for source in cell["pinsp"]:
                        if source["name"].lower() == "clk":
                            root, _ = self.clock_root(path, source["exprp"][0]["varp"])
                            gate = (path + "." if path else "") + scope + cell["name"]
                            return root, gate
        fail("clock %s of %s has no driver in the RTL" % (declaration["name"], path))

    def banks(self):
        found = []
        for path, address in sorted(self.instances.items()):
            module = self.modules[address]
            for bank in module.banks():
                root, gate = self.clock_root(path, bank["clock"])
                found.append({
                    "instance": path,
                    "module": module.name,
                    "name": bank["name"],
                    "path": (path + "." if path else "") + bank["name"],
                    "parts": [(path + "." if path else "") + part for part in bank["parts"]],
                    "width": bank["width"],
                    "clock": root,
                    "gate": gate,
                })
        return found


def unit_list(design, lanes):
    units = [dict(unit) for unit in UNITS]
    for lane in range(lanes):
        instance = "u_correlator.gen_lane[%d].u_lane" % lane
        units.insert(4 + lane, dict(LANE_UNIT, name="lane %d" % lane, instances=[instance]))
    for unit in units:
        for instance in unit["instances"]:
            if instance not in design.instances:
                fail("instance %s of unit %s not found" % (instance, unit["name"]))
    return units


def unit_of(bank, units):
    best = None
    length = -1
    for number, unit in enumerate(units):
        for prefix in unit["instances"]:
            inside = bank["instance"] == prefix or bank["instance"].startswith(prefix + ".")
            if inside and len(prefix) > length:
                best = number
                length = len(prefix)
    if best is None:
        fail("bank %s belongs to no unit" % bank["path"])
    return best


def expand(expression, scope, design, hierarchy):
    module = design.modules[design.instances[scope]]

    def signal(name):
        return "%s.%s%s" % (hierarchy, scope + "." if scope else "", name)

    def any_of(match):
        name = match.group(1)
        variable = [entry for entry in module.variables.values() if entry["scope"] + entry["name"] == name]
        if len(variable) != 1:
            fail("no signal %s in %s" % (name, scope))
        dtype = design.tree.resolved(variable[0]["dtypep"])
        if dtype["type"] != "UNPACKARRAYDTYPE":
            return "(|%s)" % signal(name)
        first, last = range_bounds(dtype["declRange"])
        indices = range(min(first, last), max(first, last) + 1)
        return "(" + " | ".join("(|%s[%d])" % (signal(name), index) for index in indices) + ")"

    text = re.sub(r"\$any\(([\w.\[\]]+)\)", any_of, expression)
    text = re.sub(r"\$enum\((\w+)\)", lambda match: module.enum_value(match.group(1)), text)
    text = re.sub(r"\$([A-Za-z_][\w]*(?:\.[A-Za-z_]\w*)*)", lambda match: signal(match.group(1)), text)
    if "$" in text:
        fail("unexpanded term in %s" % text)
    return text


# monitor module
def generate(arguments):
    with open(arguments.design) as handle:
        design_file = json.load(handle)
    tree = Tree(arguments.tree, arguments.meta)
    design = Design(tree, set(design_file["files"]), design_file["top"])
    banks = design.banks()
    units = unit_list(design, arguments.lanes)
    hierarchy = "bench.dut"

    for bank in banks:
        bank["unit"] = unit_of(bank, units)
        if bank["clock"] != units[bank["unit"]]["clock"]:
            fail("bank %s is clocked by %s, its unit by %s" % (bank["path"], bank["clock"],
                                                              units[bank["unit"]]["clock"]))
    for unit in units:
        scope = unit.get("scope", unit["instances"][0])
        unit["expression"] = expand(unit["waiting"], scope, design, hierarchy)

    # frame windows and lane broadcast causes
    correlator = design.modules[design.instances["u_correlator"]]
    conditions = [{"key": "unit %d" % number, "clock": unit["clock"], "expression": unit["expression"]}
                  for number, unit in enumerate(units)]
    conditions.append({"key": "broadcast", "clock": "clk_core",
                       "expression": "%s.u_correlator.bin_valid" % hierarchy})
    for state in CORRELATOR_STATES:
        conditions.append({
            "key": "no broadcast in %s" % state,
            "clock": "clk_core",
            "expression": "!%s.u_correlator.bin_valid && %s.u_correlator.state == %s"
                          % (hierarchy, hierarchy, correlator.enum_value(state)),
        })
    conditions.append({"key": "issue stalled at a pair boundary", "clock": "clk_core",
                       "expression": "%s.u_correlator.issue_active && %s.u_correlator.load_pending"
                                     % (hierarchy, hierarchy)})

    lines = []
    lines.append("// generated by scripts/power/bank_activity.py")
    lines.append("`timescale 1ns/1ps")
    lines.append("module srp_activity #(")
    lines.append("  parameter int LANES = %d" % arguments.lanes)
    lines.append(");")
    lines.append("")
    lines.append("  srp_case_tb #(.LANES(LANES)) bench ();")
    lines.append("")
    lines.append("  localparam int BANKS = %d;" % len(banks))
    lines.append("  localparam int UNITS = %d;" % len(units))
    lines.append("  localparam int CONDITIONS = %d;" % len(conditions))
    lines.append("  localparam int SEGMENTS = %d;" % SEGMENTS)
    lines.append("")
    lines.append("  longint unsigned loads [BANKS];")
    lines.append("  longint unsigned toggles [BANKS];")
    lines.append("  longint unsigned running_loads [BANKS];")
    lines.append("  longint unsigned counts [CONDITIONS][SEGMENTS];")
    lines.append("  longint unsigned core_edges [SEGMENTS];")
    lines.append("  longint unsigned port_edges = 0;")
    lines.append("  bit              waiting [UNITS];")
    lines.append("  bit              held [CONDITIONS];")
    lines.append("  bit              core_started = 0;")
    lines.append("  bit              port_started = 0;")
    lines.append("  int              segment = 0;")
    lines.append("  int              report_words = 0;")
    lines.append("  bit              frame_ends = 0;")
    lines.append("")
    for number, bank in enumerate(banks):
        lines.append("  logic [%d:0] previous_%d;" % (bank["width"] - 1, number))
    lines.append("")

    for clock in ("clk_core", "clk_reg"):
        members = [number for number, bank in enumerate(banks) if bank["clock"] == clock]
        watched = [number for number, condition in enumerate(conditions) if condition["clock"] == clock]
        started = "core_started" if clock == "clk_core" else "port_started"
        lines.append("  // %s samples, taken at the falling edge after every rising edge" % clock)
        lines.append("  always @(negedge bench.%s) begin" % clock)
        if clock == "clk_core":
            lines.append("    if (segment >= SEGMENTS) $fatal(1, \"more frames than segments\");")
        lines.append("    if (%s) begin" % started)
        if clock == "clk_core":
            lines.append("      core_edges[segment]++;")
        else:
            lines.append("      port_edges++;")
        window = "segment" if clock == "clk_core" else "0"
        for number in watched:
            lines.append("      if (held[%d]) counts[%d][%s]++;" % (number, number, window))
        for number in members:
            bank = banks[number]
            value = "{%s}" % ", ".join("%s.%s" % (hierarchy, part) for part in bank["parts"])
            lines.append("      if (%s != previous_%d) begin" % (value, number))
            lines.append("        loads[%d]++;" % number)
            lines.append("        if (!waiting[%d]) running_loads[%d]++;" % (bank["unit"], number))
            lines.append("      end")
            lines.append("      toggles[%d] += $countones(%s ^ previous_%d);" % (number, value, number))
        lines.append("    end")
        for number in members:
            bank = banks[number]
            value = "{%s}" % ", ".join("%s.%s" % (hierarchy, part) for part in bank["parts"])
            lines.append("    previous_%d = %s;" % (number, value))
        for number in watched:
            lines.append("    held[%d] = %s;" % (number, conditions[number]["expression"]))
        for number, unit in enumerate(units):
            if unit["clock"] == clock:
                lines.append("    waiting[%d] = held[%d];" % (number, number))
        lines.append("    %s = 1;" % started)
        if clock == "clk_core":
            lines.append("")
            lines.append("    // The report word seen now leaves at the next rising edge, which still")
            lines.append("    // belongs to its frame.")
            lines.append("    segment += int'(frame_ends);")
            lines.append("    frame_ends = 0;")
            lines.append("    if (bench.dut.rpt_valid && bench.rpt_ready) begin")
            lines.append("      report_words++;")
            lines.append("      frame_ends = report_words % 5 == 0;")
            lines.append("    end")
        lines.append("  end")
        lines.append("")

    lines.append("  // counts")
    lines.append("  string counts_path;")
    lines.append("  int    counts_file;")
    lines.append("")
    lines.append("  final begin")
    lines.append("    if (!$value$plusargs(\"counts=%s\", counts_path)) $fatal(1, \"no +counts= path\");")
    lines.append("    counts_file = $fopen(counts_path, \"w\");")
    lines.append("    if (counts_file == 0) $fatal(1, \"cannot write %s\", counts_path);")
    lines.append("    for (int s = 0; s < SEGMENTS; s++)")
    lines.append("      $fdisplay(counts_file, \"edges clk_core %0d %0d\", s, core_edges[s]);")
    lines.append("    $fdisplay(counts_file, \"edges clk_reg 0 %0d\", port_edges);")
    lines.append("    $fdisplay(counts_file, \"frames %0d report_words %0d\", segment, report_words);")
    for number, bank in enumerate(banks):
        value = "{%s}" % ", ".join("%s.%s" % (hierarchy, part) for part in bank["parts"])
        lines.append("    $fdisplay(counts_file, \"bank %d %%0d %%0d %%0d %%0d\", $bits(%s), loads[%d], "
                     "toggles[%d], running_loads[%d]);" % (number, value, number, number, number))
    lines.append("    for (int c = 0; c < CONDITIONS; c++)")
    lines.append("      for (int s = 0; s < SEGMENTS; s++)")
    lines.append("        $fdisplay(counts_file, \"condition %0d %0d %0d\", c, s, counts[c][s]);")
    lines.append("    $fdisplay(counts_file, \"end\");")
    lines.append("    $fclose(counts_file);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "srp_activity.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    manifest = {"lanes": arguments.lanes, "banks": banks, "units": units, "conditions": conditions}
    with open(os.path.join(arguments.out, "banks.json"), "w") as handle:
        json.dump(manifest, handle, indent=1)
    print("%d banks, %d flops, %d units, %d conditions" % (
        len(banks), sum(bank["width"] for bank in banks), len(units), len(conditions)))


# counts from the run
def read_counts(path, manifest):
    banks = {}
    conditions = collections.defaultdict(dict)
    edges = collections.defaultdict(dict)
    frames = None
    complete = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "bank" and len(fields) == 6:
                banks[int(fields[1])] = [int(value) for value in fields[2:]]
            elif fields[0] == "condition" and len(fields) == 4:
                conditions[int(fields[1])][int(fields[2])] = int(fields[3])
            elif fields[0] == "edges" and len(fields) == 4:
                edges[fields[1]][int(fields[2])] = int(fields[3])
            elif fields[0] == "frames" and len(fields) == 4:
                frames = int(fields[1])
            elif fields == ["end"]:
                complete = True
            else:
                fail("unparsed line in %s: %s" % (path, line.rstrip()))
    if not complete:
        fail("%s ends early" % path)
    if len(banks) != len(manifest["banks"]) or len(conditions) != len(manifest["conditions"]):
        fail("%s does not match the bank list" % path)
    for number, bank in enumerate(manifest["banks"]):
        if banks[number][0] != bank["width"]:
            fail("%s is %d bits in the simulation and %d in the tree" % (bank["path"], banks[number][0],
                                                                         bank["width"]))
    return banks, conditions, edges, frames


def share(part, whole):
    if whole == 0:
        fail("share of an empty count")
    return part / whole


def percent(value):
    return "%.2f%%" % (100.0 * value)


def natural(text):
    return [int(piece) if piece.isdigit() else piece for piece in re.split(r"(\d+)", text)]


def table(header, rows, aligns):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]

    def line(row):
        cells = []
        for column, cell in enumerate(row):
            text = str(cell)
            cells.append(text.ljust(widths[column]) if aligns[column] == "<" else text.rjust(widths[column]))
        return "  ".join(cells).rstrip()

    rule = "  ".join("-" * width for width in widths)
    return [line(header), rule] + [line(row) for row in rows]


def wrapped(prefix, words, width=96):
    lines = []
    line = prefix
    for word in words:
        if len(line) + len(word) + 1 > width and line.strip():
            lines.append(line.rstrip(","))
            line = " " * len(prefix)
        line += word + ", "
    lines.append(line.rstrip().rstrip(","))
    return lines


def report(arguments):
    with open(arguments.manifest) as handle:
        manifest = json.load(handle)
    banks, conditions, edges, frames = read_counts(arguments.counts, manifest)
    units = manifest["units"]
    keys = {condition["key"]: number for number, condition in enumerate(manifest["conditions"])}
    if frames is None or frames < 1:
        fail("no complete frame in the run")

    segments = frames + 1
    core_segments = [edges["clk_core"].get(segment, 0) for segment in range(segments)]
    core_edges = sum(edges["clk_core"].values())
    if core_edges != sum(core_segments):
        fail("clk_core edges counted beyond the last frame window")
    port_edges = edges["clk_reg"][0]
    clock_edges = {"clk_core": core_edges, "clk_reg": port_edges}
    threshold = arguments.hold

    def condition_total(key):
        return sum(conditions[keys[key]].values())

    def condition_segment(key, segment):
        return conditions[keys[key]].get(segment, 0)

    def segment_name(segment):
        return "frame %d" % segment if segment < frames else "after the last report"

    # per unit and per bank figures
    for number, unit in enumerate(units):
        unit["waiting_edges"] = condition_total("unit %d" % number)
        unit["running_edges"] = clock_edges[unit["clock"]] - unit["waiting_edges"]
        unit["running_share"] = share(unit["running_edges"], clock_edges[unit["clock"]])

    rows = []
    for number, bank in enumerate(manifest["banks"]):
        width, loads, toggles, running_loads = banks[number]
        unit = units[bank["unit"]]
        total = clock_edges[bank["clock"]]
        running = unit["running_edges"]
        rows.append({
            "bank": bank,
            "unit": unit,
            "width": width,
            "loads": loads,
            "load_share": share(loads, total),
            "toggle_share": share(toggles, total * width),
            "running_hold": 1.0 - share(running_loads, running) if running else None,
        })
    rows.sort(key=lambda row: (row["bank"]["unit"], natural(row["bank"]["path"])))

    def held(row):
        return row["running_hold"] is not None and row["running_hold"] >= threshold

    output = []
    output.append("srp register bank activity over tests/cases/%s, LANES %d" % (arguments.case,
                                                                             manifest["lanes"]))
    output.append("")
    output.append("clk_core edges %d (%s), clk_reg edges %d" % (
        core_edges, ", ".join("%s %d" % (segment_name(s), core_segments[s]) for s in range(segments)),
        port_edges))
    if arguments.seconds:
        output.append("Run time: %s." % arguments.seconds)
    output.append("")
    output.append("A frame's window ends with the rising edge that takes its last report word, so on")
    output.append("the workload the window of frame 1 is the testbench's frame_cycles. Shares are of")
    output.append("the edges of the bank's own clock. A bank loads on an edge when its value after")
    output.append("the edge differs from its value before it. A unit runs on an edge when it was not")
    output.append("waiting in the cycle that the edge ends.")
    output.append("")

    # lane broadcast per frame
    output.append("Lane broadcast per frame window")
    output.append("")
    header = ["window", "edges", "broadcast", "no broadcast"] \
        + ["in %s" % state for state in CORRELATOR_STATES] + ["issue stalls"]
    body = []
    for segment in range(segments):
        broadcast = condition_segment("broadcast", segment)
        idle = [condition_segment("no broadcast in %s" % state, segment) for state in CORRELATOR_STATES]
        if broadcast + sum(idle) != core_segments[segment]:
            fail("broadcast and its causes do not add up in %s" % segment_name(segment))
        body.append([segment_name(segment), core_segments[segment], broadcast,
                     core_segments[segment] - broadcast] + idle
                    + [condition_segment("issue stalled at a pair boundary", segment)])
    output += table(header, body, "<" + ">" * (len(header) - 1))
    output.append("")
    output.append("The columns after no broadcast split it by the correlator's state in the same")
    output.append("cycle. Issue stalls are cycles in which the correlator holds its issue counter at a")
    output.append("pair boundary until the next phasors are in, which the broadcast shows two cycles")
    output.append("later.")
    output.append("")

    # waiting
    output.append("Waiting per unit")
    output.append("")
    header = ["unit", "clock", "running edges", "waiting"] + [segment_name(s) for s in range(segments)] \
        + ["waiting means"]
    body = []
    for number, unit in enumerate(units):
        key = "unit %d" % number
        if unit["clock"] == "clk_core":
            per_segment = [percent(share(condition_segment(key, segment), core_segments[segment]))
                           for segment in range(segments)]
        else:
            per_segment = ["-"] * segments
        body.append([unit["name"], unit["clock"], unit["running_edges"],
                     percent(share(unit["waiting_edges"], clock_edges[unit["clock"]]))]
                    + per_segment + [unit["means"]])
    output += table(header, body, "<<" + ">" * (segments + 2) + "<")
    output.append("")

    # per unit summary
    output.append("Per unit")
    output.append("")
    header = ["unit", "flops", "banks", "loading", "toggling", "waiting", "held running",
              "flops held running"]
    body = []
    for number, unit in enumerate(units):
        members = [row for row in rows if row["bank"]["unit"] == number]
        if not members:
            continue
        flops = sum(row["width"] for row in members)
        total = clock_edges[unit["clock"]]
        loading = sum(row["width"] * row["loads"] for row in members) / (flops * total)
        toggling = sum(row["width"] * row["toggle_share"] for row in members) / flops
        running = [row for row in members if row["running_hold"] is not None]
        hold = sum(row["width"] * row["running_hold"] for row in running) / flops if running else None
        quiet = sum(row["width"] for row in members if held(row))
        body.append([unit["name"], flops, len(members), percent(loading), percent(toggling),
                     percent(1.0 - unit["running_share"]), percent(hold) if hold is not None else "-", quiet])
    core_rows = [row for row in rows if row["bank"]["clock"] == "clk_core"]
    flops = sum(row["width"] for row in core_rows)
    loading = sum(row["width"] * row["loads"] for row in core_rows) / (flops * core_edges)
    toggling = sum(row["width"] * row["toggle_share"] for row in core_rows) / flops
    body.append(["all clk_core", flops, len(core_rows), percent(loading), percent(toggling), "", "",
                 sum(row["width"] for row in core_rows if held(row))])
    output += table(header, body, "<" + ">" * (len(header) - 1))
    output.append("")
    output.append("loading: share of flop-edges on which the flop's bank loads, weighted by width.")
    output.append("toggling: share of flop-edges on which the flop toggles.")
    output.append("held running: share of the unit's running edges on which the bank holds, weighted")
    output.append("by width. flops held running: flops of the banks that hold on at least %d%% of"
                  % round(100 * threshold))
    output.append("the unit's running edges.")
    output.append("")

    # banks that hold while their unit runs
    output.append("Banks holding on at least %d%% of their unit's running edges, most flops first"
                  % round(100 * threshold))
    output.append("")
    for number, unit in enumerate(units):
        members = sorted([row for row in rows if row["bank"]["unit"] == number and held(row)],
                         key=lambda row: (-row["width"], natural(row["bank"]["path"])))
        if members:
            scope = unit.get("scope", unit["instances"][0]) + "."
            words = ["%s %d" % (row["bank"]["path"][len(scope):], row["width"]) for row in members]
            output += wrapped("%-24s" % unit["name"], words)
    output.append("")

    # clock gating candidates
    candidates = [row for row in rows if held(row) and not row["bank"]["gate"]]
    candidates.sort(key=lambda row: (-row["width"], -row["running_hold"], natural(row["bank"]["path"])))
    busy = [row for row in candidates if row["unit"]["running_share"] >= 0.5]
    output.append("Clock gating candidates, most flops first")
    output.append("")
    header = ["bank", "width", "loads", "loading", "held running", "unit runs"]

    def candidate_row(row):
        return [row["bank"]["path"], row["width"], row["loads"], percent(row["load_share"]),
                percent(row["running_hold"]), percent(row["unit"]["running_share"])]

    output.append("In units that run on at least half of the edges (a unit enable would not cover them):")
    output.append("")
    output += table(header, [candidate_row(row) for row in busy[:arguments.candidates]], "<>>>>>")
    output.append("")
    output.append("In every unit:")
    output.append("")
    output += table(header, [candidate_row(row) for row in candidates[:arguments.candidates]], "<>>>>>")
    output.append("")
    output.append("Behind a clock gate already:")
    for row in rows:
        if row["bank"]["gate"]:
            output.append("  %s, %d bits, gate %s, loads on %s of edges" % (
                row["bank"]["path"], row["width"], row["bank"]["gate"], percent(row["load_share"])))
    output.append("")
    summary_end = len(output)

    # every bank
    output.append("Every bank")
    output.append("")
    header = ["unit", "bank", "clock", "width", "loads", "loading", "toggling", "held running"]
    body = []
    for row in rows:
        clock = row["bank"]["clock"] + (" gated" if row["bank"]["gate"] else "")
        body.append([row["unit"]["name"], row["bank"]["path"], clock, row["width"], row["loads"],
                     percent(row["load_share"]), percent(row["toggle_share"]),
                     percent(row["running_hold"]) if row["running_hold"] is not None else "-"])
    output += table(header, body, "<<<>>>>>")
    output.append("")
    output.append("loads: edges on which the bank loads. loading: their share of the clock's edges.")
    output.append("toggling: mean share of the bank's bits that toggle per edge. held running: share")
    output.append("of its unit's running edges on which it holds.")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print("\n".join(output[:summary_end]))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    generating = commands.add_parser("generate", help="bank list and monitor module from a JSON tree")
    generating.add_argument("--tree", required=True)
    generating.add_argument("--meta", required=True)
    generating.add_argument("--design", default="design.json")
    generating.add_argument("--lanes", type=int, required=True)
    generating.add_argument("--out", required=True)

    reporting = commands.add_parser("report", help="tables from the counts of a run")
    reporting.add_argument("--manifest", required=True)
    reporting.add_argument("--counts", required=True)
    reporting.add_argument("--case", default="workload")
    reporting.add_argument("--seconds", default="")
    reporting.add_argument("--candidates", type=int, default=25)
    reporting.add_argument("--hold", type=float, default=0.9)
    reporting.add_argument("--out", required=True)

    arguments = parser.parse_args()
    if arguments.command == "generate":
        generate(arguments)
    else:
        report(arguments)


if __name__ == "__main__":
    main()
