#!/usr/bin/env python3
"""Gate-level edits of ECO 1 on the routed release 1.0 netlist: a table write clears only the records of the set it writes.

Release 1.0 computes each record valid bit as rst ? 0 : write ? 0 : miss ? shifted : held, where write is the
TBL_Q strobe of the bank position. ECO 1 clears only where the record's set differs from the packet's set bit,
which is that same logic with write replaced by write & (record set != s7_set). The edits therefore put a new
clear strobe into the logic between the position's write strobe and each valid bit, and copy any gate on that
stretch that also serves another register.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "own"))
from netlist import Netlist, NetlistError  # noqa: E402

POSITIONS = 4
RECORDS = 4
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
DIFFER_MASTER = "XOR2x1_ASAP7_75t_L"
CLEAR_MASTER = {True: "AND2x2_ASAP7_75t_L", False: "NAND2x1_ASAP7_75t_L"}


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out")


def is_state(cell):
    return cell.startswith(("SDF", "DFF", "ICG", "fakeram"))


class Graph:
    """Cells and nets of a flat netlist that the edits keep up to date."""

    def __init__(self, design):
        self.cells = {name: [cell, {pin: bits[0] for pin, bits in pins.items() if len(bits) == 1}]
                      for name, (cell, pins) in design.instances.items()}
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                self._attach(name, pin, net)

    def _attach(self, name, pin, net):
        if is_output(pin):
            if net in self.driver:
                raise NetlistError(f"net {net} has two drivers")
            self.driver[net] = (name, pin)
        else:
            self.loads.setdefault(net, set()).add((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def output_net(self, name):
        nets = [net for pin, net in self.cells[name][1].items() if is_output(pin)]
        if len(nets) != 1:
            raise NetlistError(f"{name} has {len(nets)} outputs")
        return nets[0]

    def inputs(self, name):
        return [(pin, net) for pin, net in self.cells[name][1].items() if not is_output(pin)]

    def source(self, net):
        """Driving combinational cell of net, or None at a register, macro or port."""
        driver = self.driver.get(net)
        if not driver or is_state(self.master(driver[0])):
            return None
        return driver[0]

    def register(self, pattern):
        found = [name for name in self.cells if re.fullmatch(pattern, name)]
        if len(found) != 1:
            raise NetlistError(f"{len(found)} instances match {pattern}")
        return found[0]

    def add(self, name, master, pins):
        if name in self.cells:
            raise NetlistError(f"instance {name} exists")
        self.cells[name] = [master, dict(pins)]
        for pin, net in pins.items():
            self._attach(name, pin, net)

    def move(self, name, pin, net):
        old = self.cells[name][1][pin]
        self.loads[old].discard((name, pin))
        self.cells[name][1][pin] = net
        self.loads.setdefault(net, set()).add((name, pin))

    def cone(self, net):
        """Combinational cells in the fan-in of net, up to registers, macros and ports."""
        found = set()
        frontier = [net]
        while frontier:
            cell = self.source(frontier.pop())
            if cell and cell not in found:
                found.add(cell)
                frontier.extend(input_net for _, input_net in self.inputs(cell))
        return found

    def registers_behind(self, net, depth):
        found = set()
        frontier = [(net, depth)]
        while frontier:
            current, left = frontier.pop()
            driver = self.driver.get(current)
            if not driver:
                continue
            if is_state(self.master(driver[0])):
                found.add(driver[0])
            elif left > 0:
                frontier.extend((input_net, left - 1) for _, input_net in self.inputs(driver[0]))
        return found


def strobe_family(graph, root):
    """Nets that carry the strobe root through buffers and inverters, with their polarity (True: same)."""
    family = {root: True}
    frontier = [root]
    while frontier:
        net = frontier.pop()
        for cell, _ in graph.loads.get(net, ()):
            master = graph.master(cell)
            if master.startswith(("BUF", "INV", "HB")):
                output = graph.output_net(cell)
                if output not in family:
                    family[output] = family[net] ^ master.startswith("INV")
                    frontier.append(output)
    return family


def write_strobe(graph, valid, pointer, position):
    """The AND that decodes TBL_PTR[9:8] for the position and reaches every valid bit of its records."""
    roots = None
    for register in valid:
        found = set()
        for cell in graph.cone(graph.cells[register][1]["D"]):
            net = graph.output_net(cell)
            behind = graph.registers_behind(net, 3)
            if graph.master(cell).startswith("AND") and pointer <= behind and not any("_valid[" in name for name in behind):
                found.add(net)
        roots = found if roots is None else roots & found
    if len(roots) != 1:
        raise NetlistError(f"position {position}: {len(roots)} candidate write strobes: {sorted(roots)}")
    return roots.pop()


def edit_record(graph, register, family, differ_net, prefix, lines):
    """Replaces the write strobe by a clear strobe on every path from it to the register's D pin."""
    d_net = graph.cells[register][1]["D"]
    cone = graph.cone(d_net)

    # Cells on a path from the strobe to D, after the buffers and inverters that carry the strobe
    on_path = set()
    changed = True
    candidates = {cell for cell in cone if graph.output_net(cell) not in family}
    while changed:
        changed = False
        for cell in candidates - on_path:
            if any(net in family or graph.source(net) in on_path for _, net in graph.inputs(cell)):
                on_path.add(cell)
                changed = True
    if not on_path:
        raise NetlistError(f"{register}: the write strobe does not reach D")

    # A cell stays in place only if all its loads are D or other cells that stay; the rest are copied.
    private = set(on_path)
    changed = True
    while changed:
        changed = False
        for cell in list(private):
            loads = graph.loads.get(graph.output_net(cell), set())
            if not all(load == (register, "D") or load[0] in private for load in loads):
                private.discard(cell)
                changed = True
    serving_others = sorted(on_path - private)

    clear_nets = {}

    def clear_net(same):
        if same not in clear_nets:
            role = f"{prefix}_clear" + ("" if same else "_n")
            name = f"eco1_cell_{role}"
            root = next(net for net, polarity in family.items() if polarity)
            pins = {"A": root, "B": differ_net, "Y": f"eco1_net_{role}"}
            graph.add(name, CLEAR_MASTER[same], pins)
            lines.append(f"cell {name} {CLEAR_MASTER[same]} {register}")
            lines.extend(f"connect {name} {pin} {net}" for pin, net in pins.items())
            clear_nets[same] = pins["Y"]
        return clear_nets[same]

    copies = {cell: f"{prefix}_copy_{index}" for index, cell in enumerate(serving_others)}
    copy_nets = {cell: f"eco1_net_{role}" for cell, role in copies.items()}

    def new_input(net):
        if net in family:
            return clear_net(family[net])
        source = graph.source(net)
        if source in copies:
            return copy_nets[source]
        return net

    moved = 0
    for cell in serving_others:
        name = f"eco1_cell_{copies[cell]}"
        pins = {pin: new_input(net) for pin, net in graph.inputs(cell)}
        pins[next(pin for pin in graph.cells[cell][1] if is_output(pin))] = copy_nets[cell]
        graph.add(name, graph.master(cell), pins)
        lines.append(f"cell {name} {graph.master(cell)} {register}")
        lines.extend(f"connect {name} {pin} {net}" for pin, net in sorted(pins.items()))
    for cell in sorted(private):
        for pin, net in graph.inputs(cell):
            target = new_input(net)
            if target != net:
                graph.move(cell, pin, target)
                lines.append(f"move {cell} {pin} {target}")
                moved += 1
    if graph.source(d_net) in copies:
        target = copy_nets[graph.source(d_net)]
        graph.move(register, "D", target)
        lines.append(f"move {register} D {target}")
        moved += 1
    return len(serving_others), len(clear_nets), moved


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="release 1.0's routed netlist")
    parser.add_argument("--output", required=True, help="edit list for the ECO stage")
    arguments = parser.parse_args()

    try:
        graph = Graph(Netlist(arguments.netlist))
        set_net = graph.cells[graph.register(r"s7_set\$\S+")][1]["QN"]
        pointer = {graph.register(rf"u_lut\.tbl_ptr\[{bit}\]\$\S+") for bit in (8, 9)}
        lines = [f"# Written by scripts/eco1_edits.py from {arguments.netlist}",
                 "# cell NAME MASTER BESIDE: a new cell placed beside BESIDE",
                 "# connect NAME PIN NET: a pin of a new cell; move INSTANCE PIN NET: a pin of a release 1.0 cell"]
        totals = {"differ": 0, "clear": 0, "copies": 0, "moved": 0}
        for position in range(POSITIONS):
            valid = [graph.register(rf"u_lut\.rec{record}_valid\[{position}\]\$\S+") for record in range(RECORDS)]
            root = write_strobe(graph, valid, pointer, position)
            family = strobe_family(graph, root)
            for record, register in enumerate(valid):
                prefix = f"rec{record}_{position}"
                record_set = graph.register(rf"u_lut\.rec{record}_set\[{position}\]\$\S+")
                # XOR of the two QN pins: the record's set differs from the packet's set bit
                differ = f"eco1_cell_{prefix}_set_differs"
                pins = {"A": graph.cells[record_set][1]["QN"], "B": set_net, "Y": f"eco1_net_{prefix}_set_differs"}
                graph.add(differ, DIFFER_MASTER, pins)
                lines.append(f"cell {differ} {DIFFER_MASTER} {register}")
                lines += [f"connect {differ} {pin} {net}" for pin, net in pins.items()]
                copies, clears, moved = edit_record(graph, register, family, pins["Y"], prefix, lines)
                totals["differ"] += 1
                totals["clear"] += clears
                totals["copies"] += copies
                totals["moved"] += moved
            print(f"position {position}: write strobe {root} ({graph.master(graph.driver[root][0])}), "
                  f"{len(family)} nets carry it")
    except (FileNotFoundError, NetlistError) as error:
        print(f"eco1-edits: FAIL: {error}")
        return 1
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    added = totals["differ"] + totals["clear"] + totals["copies"]
    print(f"eco1-edits: {added} new cells ({totals['differ']} set compares, {totals['clear']} clear strobes, "
          f"{totals['copies']} copied gates), {totals['moved']} pins of release 1.0 cells moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
