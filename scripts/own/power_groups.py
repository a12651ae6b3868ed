#!/usr/bin/env python3
"""Power of a sign-off run grouped by cell role: a report of power/instances.tsv, read with the run's routed netlist.

Every row of the table gets one role (flops, clock gates, clock-tree buffers, SRAM macros, hold buffers, repair
buffers, port buffers, combinational logic, spare cells, physical cells), and the sections split the roles further by master,
clock gate, level, hold end, macro and unit. It judges nothing: it exits 1 only on an input that it cannot read,
a row that it cannot place or a sum that differs from the table's. Usage:

  power_groups.py --run build/signoff/uist_tmc_eco1 --netlist build/uist_tmc_eco1/eco1/uist_tmc.v --label 1.1
  power_groups.py --compare --run A --netlist A.v --label before --run B --netlist B.v --label after
"""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError  # noqa: E402

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SUM_TOLERANCE_W = 1e-9
TOP_GATES = 15

# Roles, in the order of the summary; each table row has exactly one
ROLES = [
    ("flop", "Flops"),
    ("icg", "Clock gates (ICG)"),
    ("clock", "Clock-tree buffers and inverters"),
    ("sram", "SRAM macros"),
    ("hold", "Hold buffers"),
    ("repair", "Repair buffers and inverters"),
    ("port", "Port buffers"),
    ("comb", "Combinational logic"),
    ("spare_flop", "Spare flops"),
    ("spare", "Spare gates and tie cells"),
    ("physical", "Fillers, taps and decaps"),
]
ROLE_NAMES = dict(ROLES)
# The sign-off power report's groups, as the table's roles add up to them
SIGNOFF_GROUPS = [
    ("clock_power_mw", "clock", ("clock", "icg")),
    ("sequential_power_mw", "sequential", ("flop", "spare_flop")),
    ("combinational_power_mw", "combinational", ("hold", "repair", "port", "comb", "spare", "physical")),
    ("macro_power_mw", "macro", ("sram",)),
]
UNITS = ["u_lane", "u_lut", "u_gain", "u_interp", "u_state", "u_power", "u_index", "u_ingress", "u_egress", "u_ctrl",
         "top"]
HOLD_CLASSES = ["scan-in (SDFH SI)", "flop D", "flop SE", "SRAM macro input", "clock-gate ENA", "clock-gate SE",
                "other logic", "output port", "no load"]
GATE_KINDS = ["register gate", "stage gate", "SRAM gate"]

MASTER_SUFFIX = re.compile(r"_ASAP7_75t_(?:R|L|SL)$")
FAMILY = re.compile(r"^([A-Za-z0-9_]+?)(?:xp?\d+[A-Za-z0-9]*)?$")
BUFFER_FAMILIES = {"BUF", "INV", "CKINVDC", "HB1", "HB2", "HB3", "HB4"}
FLOP_FAMILIES = re.compile(r"^(SDFH|SDFL|DFFHQN|DFFHQ|DFFLQN|DFFLQ|DHL|DLL|ASYNC_DFFH)$")
PHYSICAL_FAMILIES = {"FILLER", "FILLERxp5", "TAPCELL", "TAPCELL_WITH_FILLER", "DECAP"}
OUTPUT_PINS = {"Y", "CON", "SN", "GCLK", "QN", "Q", "H", "L", "rd_out"}
INPUT_PINS = re.compile(r"^([A-E][1-3]?|CI|CLK|D|SE|SI|ENA|RESETN|SETN|addr_in|ce_in|clk|wd_in|we_in)$")
PORT_BUFFER_PREFIXES = {"input", "output"}
HOLD_PREFIXES = {"hold"}
# Buffers and inverters under these prefixes were made by synthesis, a remap of the logic or an ECO: logic, not repair
DESIGN_PREFIXES = {"remap", "eco"}


class InputError(ValueError):
    pass


class Figures:
    """Cells and power of one group, in W."""
    __slots__ = ("cells", "internal", "switching", "leakage", "total", "chains")

    def __init__(self):
        self.cells = 0
        self.internal = self.switching = self.leakage = self.total = 0.0
        self.chains = 0

    def add(self, row):
        self.cells += 1
        self.internal += row[1]
        self.switching += row[2]
        self.leakage += row[3]
        self.total += row[4]

    def as_dict(self):
        figures = {"cells": self.cells, "total_mw": self.total * 1e3, "internal_mw": self.internal * 1e3,
                   "switching_mw": self.switching * 1e3, "leakage_mw": self.leakage * 1e3}
        if self.chains:
            figures["chains"] = self.chains
        return figures


def master(cell):
    return MASTER_SUFFIX.sub("", cell)


def family(cell):
    name = master(cell)
    if name.startswith("fakeram"):
        return "fakeram"
    return FAMILY.match(name)[1] if FAMILY.match(name) else name


def sram_title(masters):
    return f"6. SRAM macros ({', '.join(masters) or 'none'})"


def prefix(name):
    """The naming prefix of an instance: its first hierarchy component, cut at its first digit."""
    head = re.split(r"[.\[]", name, maxsplit=1)[0]
    cut = re.sub(r"\d.*$", "", head).rstrip("_")
    return cut if cut else "_N_"


def read_table(path):
    """Rows {instance: (cell, internal, switching, leakage, total)} in W, and the column sums."""
    if not path.exists():
        raise InputError(f"missing input: {path}")
    rows = {}
    sums = [0.0, 0.0, 0.0, 0.0]
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}: header is not {' '.join(HEADER)} (an empty or unfinished table?)")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise InputError(f"{path} line {number}: {len(fields)} fields, not {len(HEADER)}")
            name, cell = fields[0], fields[1]
            if not name or not cell:
                raise InputError(f"{path} line {number}: empty instance or cell")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path} line {number}: unread number in {line.strip()!r}") from None
            if any(value != value or value in (float("inf"), float("-inf")) for value in values):
                raise InputError(f"{path} line {number}: not a finite number in {line.strip()!r}")
            if name in rows:
                raise InputError(f"{path} line {number}: instance {name} twice")
            rows[name] = (cell, *values)
            for index in range(4):
                sums[index] += values[index]
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows, sums


def read_report(folder):
    """The power figures and run text of the run's report.json, if it has them."""
    path = folder / "report.json"
    if not path.exists():
        return None
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        return None
    run = ""
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "total":
            run = item.get("text", "")
    return {"path": str(path), "run": run, "figures": {key: value for key, value in figures.items()
                                                        if key.endswith("power_mw")}}


class Graph:
    """Drivers and loads of every net bit of a flat netlist, with assigned nets joined."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.alias = {}
        for left, right in netlist.assigns:
            self._join(left, right)
        self.driver = {}
        self.loads = defaultdict(list)
        self.output_ports = set()
        for port, direction in netlist.ports.items():
            for bit in netlist.bits(port):
                net = self.net(bit)
                if direction == "input":
                    self._drive(net, (None, port))
                else:
                    self.output_ports.add(net)
        for name, (cell, pins) in netlist.instances.items():
            for pin, bits in pins.items():
                if pin in OUTPUT_PINS:
                    output = True
                elif INPUT_PINS.match(pin):
                    output = False
                else:
                    raise InputError(f"{netlist.path}: {name} ({cell}): pin {pin} of unknown direction")
                for bit in bits:
                    if bit.startswith("1'b"):
                        continue
                    net = self.net(bit)
                    if output:
                        self._drive(net, (name, pin))
                    else:
                        self.loads[net].append((name, pin))

    def _find(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def _join(self, left, right):
        left, right = self._find(left), self._find(right)
        if left != right:
            self.alias[left] = right

    def net(self, bit):
        return self._find(bit) if self.alias else bit

    def _drive(self, net, source):
        if net in self.driver:
            raise InputError(f"{self.netlist.path}: net {net} driven twice ({self.driver[net]}, {source})")
        self.driver[net] = source

    def pin_net(self, name, pin):
        bits = self.netlist.instances[name][1].get(pin, [])
        return self.net(bits[0]) if bits and not bits[0].startswith("1'b") else None


def analyse(run, netlist_path, label, clock_port, stage_gate):
    folder = Path(run)
    table_path = folder / "power" / "instances.tsv"
    rows, sums = read_table(table_path)
    report = read_report(folder)
    try:
        netlist = Netlist(netlist_path)
    except FileNotFoundError as error:
        raise InputError(str(error)) from None
    except NetlistError as error:
        raise InputError(str(error)) from None
    graph = Graph(netlist)
    instances = netlist.instances
    families = {name: family(row[0]) for name, row in rows.items()}

    # The table and the netlist must be the same layout: every cell of the netlist in the table with the same master,
    # and every other row of the table a physical cell of no power
    for name, (cell, _) in instances.items():
        if name not in rows:
            raise InputError(f"{netlist_path}: instance {name} ({cell}) is not in {table_path}; not the same layout")
        if master(rows[name][0]) != master(cell):
            raise InputError(f"{name}: {rows[name][0]} in {table_path}, {cell} in {netlist_path}")
    for name, row in rows.items():
        if name not in instances and (families[name] not in PHYSICAL_FAMILIES or row[4] != 0.0):
            raise InputError(f"{table_path}: {name} ({row[0]}, {row[4]:.3e} W) is not in {netlist_path}")

    if clock_port not in netlist.ports or netlist.ports[clock_port] != "input":
        raise InputError(f"{netlist_path}: no input port {clock_port}")
    root = graph.net(clock_port)

    # The clock network: from the port through buffers, inverters and clock gates (CLK to GCLK)
    level = {}          # clock cell -> level (1 = driven by the port net)
    gate_of_net = {root: None}   # clock net -> nearest clock gate upstream, None for the port's own tree
    clock_nets = [root]
    depth_of_net = {root: 0}
    clock_cells = []
    index = 0
    while index < len(clock_nets):
        net = clock_nets[index]
        index += 1
        for name, pin in graph.loads.get(net, []):
            kind = families.get(name, family(instances[name][0]))
            if kind in BUFFER_FAMILIES and pin == "A":
                out, gate = graph.pin_net(name, "Y"), gate_of_net[net]
            elif kind == "ICG" and pin == "CLK":
                out, gate = graph.pin_net(name, "GCLK"), name
            else:
                continue
            if name in level:
                continue
            level[name] = depth_of_net[net] + 1
            clock_cells.append(name)
            if out is not None and out not in depth_of_net:
                depth_of_net[out] = level[name]
                gate_of_net[out] = gate
                clock_nets.append(out)

    def sinks(name, output_pin):
        """Load pins reached from a clock cell's output through buffers and inverters only."""
        found = []
        stack = [graph.pin_net(name, output_pin)]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in graph.loads.get(net, []):
                if families[load] in BUFFER_FAMILIES and pin == "A":
                    stack.append(graph.pin_net(load, "Y"))
                else:
                    found.append((load, pin))
        return found

    # Clock gates: SRAM gates reach a macro clock pin through buffers, stage gates by name, the rest register gates
    gate_kind = {}
    for name in instances:
        if families[name] != "ICG":
            continue
        reached = sinks(name, "GCLK")
        if any(families[load] == "fakeram" and pin == "clk" for load, pin in reached):
            gate_kind[name] = "SRAM gate"
        elif re.search(stage_gate, name):
            gate_kind[name] = "stage gate"
        else:
            gate_kind[name] = "register gate"

    # Roles
    role = {}
    for name, row in rows.items():
        kind = families[name]
        head = prefix(name)
        if kind in PHYSICAL_FAMILIES:
            role[name] = "physical"
        elif name.startswith("spare_"):
            role[name] = "spare_flop" if FLOP_FAMILIES.match(kind) else "spare"
        elif kind == "fakeram":
            role[name] = "sram"
        elif kind == "ICG":
            role[name] = "icg"
        elif FLOP_FAMILIES.match(kind):
            role[name] = "flop"
        elif kind in BUFFER_FAMILIES:
            if name in level:
                role[name] = "clock"
            elif head in HOLD_PREFIXES:
                role[name] = "hold"
            elif head in PORT_BUFFER_PREFIXES:
                role[name] = "port"
            elif "." in name or head == "_N_" or head in DESIGN_PREFIXES:
                role[name] = "comb"
            else:
                role[name] = "repair"
        elif name in instances and not {"CLK", "clk"} & set(instances[name][1]):
            role[name] = "comb"
    unplaced = [name for name in rows if name not in role]
    if unplaced:
        raise InputError(f"{len(unplaced)} instances unclassified (a clocked cell of no known kind?), first "
                         f"{unplaced[0]} ({rows[unplaced[0]][0]})")

    sections = {}

    def section(key, title, columns="cells"):
        sections[key] = {"title": title, "rows": defaultdict(Figures), "columns": columns, "notes": []}
        return sections[key]["rows"]

    summary = section("roles", "Power by role (every row of the table in exactly one role)")
    for name, row in rows.items():
        summary[ROLE_NAMES[role[name]]].add(row)

    sections["roles"]["order"] = [title for _, title in ROLES]
    signoff = section("signoff", "The sign-off report's groups, as sums of the roles")
    sections["signoff"]["order"] = [group for _, group, _ in SIGNOFF_GROUPS]
    for name, row in rows.items():
        for _, group, members in SIGNOFF_GROUPS:
            if role[name] in members:
                signoff[group].add(row)

    # 1. Flops by master and by the clock gate that clocks them
    flops_master = section("flops_master", "1a. Flops by master")
    flops_kind = section("flops_gating", "1b. Flops by clocking: nearest clock gate upstream of the CLK pin")
    flops_gate = section("flops_gate", "1c. Flops by the clock gate that clocks them")
    for name, row in rows.items():
        if role[name] != "flop":
            continue
        flops_master[master(row[0])].add(row)
        net = graph.pin_net(name, "CLK")
        if net is None or net not in gate_of_net:
            key, kind = f"not on the {clock_port} tree", f"not on the {clock_port} tree"
        elif gate_of_net[net] is None:
            key, kind = f"ungated ({clock_port} tree)", f"ungated ({clock_port} tree)"
        else:
            key, kind = gate_of_net[net], f"behind a {gate_kind[gate_of_net[net]]}"
        flops_kind[kind].add(row)
        flops_gate[key].add(row)
    sections["flops_gate"]["top"] = TOP_GATES
    sections["flops_gate"]["pinned"] = [f"ungated ({clock_port} tree)", f"not on the {clock_port} tree"]
    sections["flops_gate"]["fold"] = {name: f"other {kind}s" for name, kind in gate_kind.items()}
    stage_flops = sorted(((name, flops_gate[name].cells) for name in flops_gate if gate_kind.get(name) == "stage gate"),
                         key=lambda item: natural(item[0]))
    if stage_flops:
        sections["flops_gate"]["notes"].append(
            "flops per stage gate: " + ", ".join(f"{name.split('.')[0]} {count}" for name, count in stage_flops))

    # 2. Buffers and inverters outside the clock tree by naming prefix, then the repair ones by prefix and master
    prefixes = section("buffer_prefixes", "2a. Buffers and inverters outside the clock tree by naming prefix and role",
                       columns="cells")
    repair_prefix = section("repair_prefix", "2b. Repair buffers and inverters by naming prefix")
    repair_master = section("repair_master", "2c. Repair buffers and inverters by master")
    for name, row in rows.items():
        if families[name] in BUFFER_FAMILIES and role[name] != "clock":
            prefixes[f"{prefix(name)}* -> {role[name]}"].add(row)
        if role[name] == "repair":
            repair_prefix[f"{prefix(name)}*"].add(row)
            repair_master[master(row[0])].add(row)

    # 3. Hold buffers by where their chains end
    hold_class = section("hold_ends", "3a. Hold buffer chains by where they end (chains, cells)", columns="chains")
    hold_master = section("hold_master", "3b. Hold buffers by master")
    hold_pins = Counter()
    mixed = Counter()

    def load_class(load, pin):
        kind = families[load]
        if FLOP_FAMILIES.match(kind):
            return {"SI": "scan-in (SDFH SI)", "D": "flop D", "SE": "flop SE"}.get(pin, "other logic")
        if kind == "fakeram":
            return "SRAM macro input"
        if kind == "ICG":
            return {"ENA": "clock-gate ENA", "SE": "clock-gate SE"}.get(pin, "other logic")
        return "other logic"

    def through_buffers(load, pin):
        """The load pins (and output ports, as (None, port net)) behind a pin, through buffers and inverters that
        are not hold buffers; the pin itself if it is no buffer input."""
        if not (families[load] in BUFFER_FAMILIES and pin == "A" and role[load] != "clock"):
            return [(load, pin)]
        ends, stack, seen = [], [load], set()
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            net = graph.pin_net(name, "Y")
            if net in graph.output_ports:
                ends.append((None, net))
            for next_load, next_pin in graph.loads.get(net, []):
                if (families[next_load] in BUFFER_FAMILIES and next_pin == "A" and next_load not in hold_set
                        and role[next_load] != "clock"):
                    stack.append(next_load)
                else:
                    ends.append((next_load, next_pin))
        return ends

    through = set()
    holds = [name for name in rows if role[name] == "hold"]
    hold_set = set(holds)
    for name in holds:
        hold_master[master(rows[name][0])].add(rows[name])
    heads = []
    for name in holds:
        source = graph.driver.get(graph.pin_net(name, "A"))
        if not source or source[0] not in hold_set:
            heads.append(name)
    covered = set()
    for head in sorted(heads):
        cells, classes, stack = [], set(), [head]
        while stack:
            name = stack.pop()
            if name in covered:
                continue
            covered.add(name)
            cells.append(name)
            net = graph.pin_net(name, "Y")
            if net in graph.output_ports:
                classes.add("output port")
                hold_pins["output port"] += 1
            for load, pin in graph.loads.get(net, []):
                if load in hold_set and pin == "A":
                    stack.append(load)
                    continue
                ends = through_buffers(load, pin)
                if len(ends) != 1 or ends[0] != (load, pin):
                    through.add(head)
                for end in ends:
                    found = "output port" if end[0] is None else load_class(*end)
                    classes.add(found)
                    hold_pins[found] += 1
        if not classes:
            classes.add("no load")
            hold_pins["no load"] += 1
        if len(classes) == 1:
            key = classes.pop()
        else:
            key = "mixed (ends of more than one class)"
            mixed[" + ".join(sorted(classes, key=HOLD_CLASSES.index))] += 1
        figures = hold_class[key]
        figures.chains += 1
        for name in cells:
            figures.add(rows[name])
    if covered != hold_set:
        raise InputError(f"{len(hold_set - covered)} hold buffers on no chain from a head (a loop?)")
    sections["hold_ends"]["order"] = HOLD_CLASSES
    if mixed:
        sections["hold_ends"]["notes"].append(
            "mixed chains: " + ", ".join(f"{key} {count}" for key, count in mixed.most_common()))
    sections["hold_ends"]["notes"].append(
        f"{len(through)} of {len(heads)} chains end through other buffers or inverters (repair, port or design "
        "ones), which are looked through to the pins behind them and not counted here")
    sections["hold_ends"]["notes"].append(
        "final load pins: " + ", ".join(f"{key} {hold_pins[key]}" for key in HOLD_CLASSES if hold_pins[key]))

    # 4. Clock-tree buffers by master, by level, and the leaf ones
    clock_master = section("clock_master", "4a. Clock-tree buffers and inverters by master")
    clock_level = section("clock_level", f"4b. Clock-tree cells by level (1 = driven by the {clock_port} port net; "
                                         "a clock gate is a level)")
    clock_leaf = section("clock_leaf", "4c. Clock-tree buffers by what they drive")
    clock_names = Counter()
    for name in clock_cells:
        row = rows[name]
        if role[name] == "clock":
            clock_master[master(row[0])].add(row)
            clock_names[prefix(name)] += 1
            clock_level[f"level {level[name]:2d} buffers"].add(row)
            loads = [(families[load], pin) for load, pin in graph.loads.get(graph.pin_net(name, "Y"), [])]
            if any(FLOP_FAMILIES.match(kind) and pin == "CLK" for kind, pin in loads):
                clock_leaf["leaf: drive register clock pins"].add(row)
            elif any(kind == "fakeram" for kind, _ in loads):
                clock_leaf["drive an SRAM clock pin"].add(row)
            elif any(kind == "ICG" for kind, _ in loads):
                clock_leaf["drive clock gates (and buffers)"].add(row)
            else:
                clock_leaf["drive buffers only"].add(row)
        else:
            clock_level[f"level {level[name]:2d} clock gates"].add(row)
    sections["clock_master"]["notes"].append(
        "naming prefixes: " + ", ".join(f"{key}* {count}" for key, count in clock_names.most_common()))
    misnamed = [name for name in rows if name.startswith("clkbuf") and role[name] != "clock"]
    if misnamed:
        sections["clock_master"]["notes"].append(
            f"{len(misnamed)} clkbuf* cells not on the {clock_port} tree, counted as {role[misnamed[0]]}: "
            + ", ".join(misnamed[:5]))
    sections["clock_level"]["sort"] = "name"

    # 5. Clock gates by kind
    gates = section("gates", "5. Clock gates by kind")
    for name, row in rows.items():
        if role[name] == "icg":
            gates[gate_kind[name]].add(row)
    sections["gates"]["order"] = GATE_KINDS

    # 6. SRAM macros
    masters = sorted({master(row[0]) for name, row in rows.items() if role[name] == "sram"})
    srams = section("srams", sram_title(masters))
    sections["srams"]["masters"] = masters
    for name, row in rows.items():
        if role[name] == "sram":
            srams[name].add(row)
    sections["srams"]["sort"] = "name"

    # 7. Combinational logic by unit
    units = section("units", "7. Combinational logic by unit (first hierarchy component; top = top-level _N_ cells)")
    for name, row in rows.items():
        if role[name] != "comb":
            continue
        if "." in name:
            key = name.split(".", 1)[0]
        elif prefix(name) == "_N_":
            key = "top"
        else:
            key = f"{prefix(name)}* (no hierarchy)"
        units[key].add(row)
    sections["units"]["order"] = UNITS

    # Every naming prefix of the table and the roles it went to
    everything = section("prefixes", "8a. Every naming prefix of the table by role")
    for name, row in rows.items():
        everything[f"{prefix(name)}* -> {role[name]}"].add(row)

    total = Figures()
    for figures in summary.values():
        total.cells += figures.cells
        total.internal += figures.internal
        total.switching += figures.switching
        total.leakage += figures.leakage
        total.total += figures.total
    if total.cells != len(rows):
        raise InputError(f"{len(rows) - total.cells} rows of {table_path} in no role")
    for have, want, column in zip((total.internal, total.switching, total.leakage, total.total), sums, HEADER[2:]):
        if abs(have - want) > SUM_TOLERANCE_W:
            raise InputError(f"sum of the groups' {column} {have:.12e} W differs from the table's {want:.12e} W")
    return {"label": label, "run": str(folder), "table": str(table_path), "netlist": str(netlist_path),
            "report": report, "total": total, "sections": sections, "mixed_hold_chains": dict(mixed)}


def ordered(section):
    rows = section["rows"]
    order = section.get("order")
    if order:
        keys = [key for key in order if key in rows]
        rest = sorted((key for key in rows if key not in order), key=lambda key: -rows[key].total)
        return keys + rest
    if section.get("sort") == "name":
        return sorted(rows, key=natural)
    return sorted(rows, key=lambda key: (-rows[key].total, key))


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def shown(section, keys):
    """Keys to print, and the groups of keys folded into 'other ...' rows: [(label, [keys])]."""
    top = section.get("top")
    if not top:
        return keys, []
    pinned = [key for key in section.get("pinned", []) if key in keys]
    ranked = [key for key in keys if key not in pinned]
    fold = section.get("fold", {})
    groups = defaultdict(list)
    for key in ranked[top:]:
        groups[fold.get(key, "other")].append(key)
    return ranked[:top], [(f"{label} ({len(members)})", members) for label, members in groups.items()] + \
        [(key, [key]) for key in pinned]


def add_up(rows, keys):
    figures = Figures()
    for key in keys:
        if key in rows:
            row = rows[key]
            figures.cells += row.cells
            figures.chains += row.chains
            figures.internal += row.internal
            figures.switching += row.switching
            figures.leakage += row.leakage
            figures.total += row.total
    return figures


def line(name, figures, width, chains=False):
    count = f" {figures.chains:>6d}" if chains else ""
    return (f"  {name:<{width}}{count} {figures.cells:>6d} {figures.total * 1e3:>9.3f} {figures.internal * 1e3:>9.3f} "
            f"{figures.switching * 1e3:>9.3f} {figures.leakage * 1e3:>9.3f}")


def render(result):
    out = []
    total = result["total"]
    out.append(f"Power groups of {result['label']}")
    out.append(f"  table   {result['table']}")
    out.append(f"  netlist {result['netlist']}")
    if result["report"] and result["report"]["run"]:
        out.append(f"  power   {result['report']['run']} ({result['report']['path']})")
    out.append("  mW: total = internal + switching + leakage")
    for key, section in result["sections"].items():
        keys, folded = shown(section, ordered(section))
        entries = [(name, [name]) for name in keys] + folded
        width = max([len(name) for name, _ in entries] + [34])
        chains = section["columns"] == "chains"
        out.append("")
        out.append(section["title"])
        out.append(f"  {'':<{width}} {' chains' if chains else ''} {'cells':>6} {'total':>9} {'internal':>9} "
                   f"{'switching':>9} {'leakage':>9}")
        for name, members in entries:
            out.append(line(name, add_up(section["rows"], members), width, chains))
        out.append(line("sum", add_up(section["rows"], section["rows"]), width, chains))
        for note in section["notes"]:
            out.append(f"  ({note})")
        if key == "signoff" and result["report"]:
            figures = result["report"]["figures"]
            parts = []
            for name, group, _ in SIGNOFF_GROUPS:
                if name in figures:
                    have = section["rows"][group].total * 1e3 if group in section["rows"] else 0.0
                    parts.append(f"{group} {figures[name]:.3f} ({have - figures[name]:+.1e})")
            out.append(f"  (report.json: {', '.join(parts)}; power_mw {figures['power_mw']:.4f}, "
                       f"table sum {total.total * 1e3:.4f}, difference {total.total * 1e3 - figures['power_mw']:+.1e} mW)")
    out.append("")
    out.append(f"8. Total: {total.cells} rows, {total.total * 1e3:.3f} mW (internal {total.internal * 1e3:.3f}, "
               f"switching {total.switching * 1e3:.3f}, leakage {total.leakage * 1e3:.3f}); "
               f"equal to the table's sum within {SUM_TOLERANCE_W:.0e} W")
    return "\n".join(out) + "\n"


def render_compare(before, after):
    out = [f"Power groups: {before['label']} -> {after['label']} (mW, cells; delta = {after['label']} - "
           f"{before['label']})"]
    for result in (before, after):
        out.append(f"  {result['label']:<10} table {result['table']}, netlist {result['netlist']}")
    head = (f"  {'':<44} {before['label'][:9]:>9} {after['label'][:9]:>9} {'delta':>9}   "
            f"{'cells':>6} {'cells':>6} {'delta':>6}")
    for key, section in before["sections"].items():
        other_section = after["sections"][key]
        rows_a, rows_b = section["rows"], other_section["rows"]
        merged = {"rows": defaultdict(Figures), **{k: v for k, v in section.items() if k != "rows"}}
        for name in set(rows_a) | set(rows_b):
            mine = rows_a.get(name, Figures())
            theirs = rows_b.get(name, Figures())
            merged["rows"][name].total = max(mine.total, theirs.total)
        merged["fold"] = {**section.get("fold", {}), **other_section.get("fold", {})}
        keys, folded = shown(merged, ordered(merged))
        out.append("")
        chains = section["columns"] == "chains"
        title = section["title"]
        if key == "srams" and section["masters"] != other_section["masters"]:
            title = sram_title([f"{', '.join(section['masters'])} -> {', '.join(other_section['masters'])}"])
        out.append(title)
        out.append(head + (f"   {'chains':>6} {'chains':>6} {'delta':>6}" if chains else ""))
        entries = [(name, [name]) for name in keys] + folded + [("sum", list(merged["rows"]))]
        for name, members in entries:
            a, b = add_up(rows_a, members), add_up(rows_b, members)
            label = name if len(name) <= 44 else name[:41] + "..."
            out.append(f"  {label:<44} {a.total * 1e3:>9.3f} {b.total * 1e3:>9.3f} {(b.total - a.total) * 1e3:>+9.3f}   "
                       f"{a.cells:>6d} {b.cells:>6d} {b.cells - a.cells:>+6d}"
                       + (f"   {a.chains:>6d} {b.chains:>6d} {b.chains - a.chains:>+6d}" if chains else ""))
    a, b = before["total"], after["total"]
    out.append("")
    out.append(f"8. Total: {a.total * 1e3:.3f} mW -> {b.total * 1e3:.3f} mW ({(b.total - a.total) * 1e3:+.3f} mW); "
               f"{a.cells} -> {b.cells} rows; each equal to its table's sum within {SUM_TOLERANCE_W:.0e} W")
    return "\n".join(out) + "\n"


def as_json(result):
    sections = {}
    for key, section in result["sections"].items():
        sections[key] = {"title": section["title"],
                         "rows": {name: section["rows"][name].as_dict() for name in ordered(section)}}
    return {"label": result["label"], "run": result["run"], "table": result["table"], "netlist": result["netlist"],
            "total": result["total"].as_dict(), "report_json": result["report"], "sections": sections}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", action="append", required=True, help="sign-off run folder (twice with --compare)")
    parser.add_argument("--netlist", action="append", required=True, help="routed Verilog netlist of the same layout")
    parser.add_argument("--label", action="append", help="name of the run in the report")
    parser.add_argument("--compare", action="store_true", help="two runs: the before-and-after table by group")
    parser.add_argument("--output", help="also write the text report here")
    parser.add_argument("--json", help="write the figures as JSON here")
    parser.add_argument("--clock", default="core_clk", help="clock input port (default core_clk)")
    parser.add_argument("--stage-gate", default=r"^g_stage\[\d+\]\.",
                        help="regular expression of the stage gates' instance names")
    arguments = parser.parse_args(argv)
    count = 2 if arguments.compare else 1
    labels = arguments.label or []
    if len(arguments.run) != count or len(arguments.netlist) != count or len(labels) > count:
        parser.error(f"{'--compare takes' if arguments.compare else 'one run takes'} {count} --run and --netlist "
                     f"(and at most {count} --label)")
    labels += [Path(run).name for run in arguments.run[len(labels):]]
    try:
        results = [analyse(run, netlist, label, arguments.clock, arguments.stage_gate)
                   for run, netlist, label in zip(arguments.run, arguments.netlist, labels)]
    except (InputError, OSError) as error:
        print(f"power_groups: ERROR: {error}", file=sys.stderr)
        return 1
    text = render_compare(*results) if arguments.compare else render(results[0])
    sys.stdout.write(text)
    if arguments.output:
        Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.output).write_text(text)
    if arguments.json:
        data = {"compare": [as_json(result) for result in results]} if arguments.compare else as_json(results[0])
        Path(arguments.json).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.json).write_text(json.dumps(data, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
