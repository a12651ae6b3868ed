#!/usr/bin/env python3
"""Traces each scan chain of the final netlist from scan_in[i] through SDFH SI pins to scan_out[i]."""
import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

CHAINS = 24
MAX_LENGTH = 400
# Spare cells for a metal-only change (flow/spares.tcl) are found by name. An unused spare flop has its SI on its
# cluster's tie net and stays off the chains, and one that a metal-only change puts to use is stitched in and counts.
SPARE_PREFIX = "spare_"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--cache", default="build/own/liberty")
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--off-chain", action="append", default=[],
                        help="register whose plain flop stays off the chains by design")
    arguments = parser.parse_args()

    try:
        design = Netlist(arguments.netlist)
        cells = liberty.default_cells(arguments.cache, arguments.macro_lib)
    except (FileNotFoundError, NetlistError) as error:
        print(f"own-chains: FAIL: {error}")
        return 1
    print(f"own-chains: read {arguments.netlist} ({len(design.instances)} instances)")
    in_use, left_out = spare_flops(design, cells)
    print(f"own-chains: {len(in_use)} spare flops ({SPARE_PREFIX}*) in use, traced as scan flops"
          + (f": {', '.join(in_use)}" if in_use else ""))
    print(f"own-chains: {len(left_out)} unused spare flops (SI on a tie net) left out")
    if arguments.off_chain:
        print(f"own-chains: {len(arguments.off_chain)} plain flops off the chains by design: {', '.join(arguments.off_chain)}")
    chains, errors = trace(design, cells, arguments.off_chain)
    print(f"{'chain':>5} {'flops':>5} {'inverts':>7}  status")
    for index, length, inversion, broken in chains:
        print(f"{index:>5} {length:>5} {inversion:>7}  {'broken: ' + broken if broken else 'ok'}")
    lengths = [length for _, length, _, broken in chains if not broken]
    if lengths:
        print(f"FIGURE own_scan_flops {sum(lengths)}")
        print(f"FIGURE own_scan_chain_max {max(lengths)}")
        print(f"FIGURE own_scan_chain_spread {max(lengths) - min(lengths)}")
    for error in errors:
        print(f"own-chains: error: {error}")
    print(f"own-chains: {'FAIL' if errors else 'PASS'}: {len(lengths)} of {CHAINS} chains whole, "
          f"at most {MAX_LENGTH} flops each, in {arguments.netlist}")
    return 1 if errors else 0


def trace(design, cells, off_chain=(), orders=None):
    """Each chain as (index, flops, inversion, broken or None), and the errors found. A list given as orders gets,
    for each chain, its flops from scan_in on with the inversion from scan_in to each flop's SI."""
    errors = []
    find = net_aliases(design)

    # Sinks of every net
    sinks = defaultdict(list)
    unknown = set()
    for name, (cell, pins) in design.instances.items():
        if cell not in cells:
            if not is_physical(cell):
                unknown.add(cell)
            continue
        for pin, nets in pins.items():
            direction = cells[cell]["pins"].get(pin, {}).get("direction")
            if direction is None:
                errors.append(f"{name}: pin {pin} is not in the Liberty of {cell}")
                continue
            if direction == "input":
                for net in nets:
                    sinks[find(net)].append((name, pin))
    if unknown:
        errors.append(f"cells without Liberty: {', '.join(sorted(unknown))}")

    # Unused spare flops are neither chained nor counted; a chain that reaches one is broken
    spares = set(spare_flops(design, cells)[1])
    scan_flops = {name for name, (cell, _) in design.instances.items()
                  if cell.startswith("SDFH") and name not in spares}
    other_flops = sorted(name for name, (cell, _) in design.instances.items()
                         if cell in cells and cells[cell]["storage"] and not cell.startswith("SDFH") and not cells[cell]["gating"]
                         and name not in spares)
    for register in off_chain:
        found = [name for name in other_flops if name == register or name.startswith(register + "$")]
        if len(found) != 1:
            errors.append(f"register {register} is named off the chains, and {len(found)} plain flops of it were found")
    other_flops = [name for name in other_flops if name.split("$")[0] not in off_chain]
    if other_flops:
        errors.append(f"{len(other_flops)} storage cells are not SDFH: {', '.join(other_flops[:5])}")
    outputs = {find(bit): bit for bit in design.bits("scan_out")} if "scan_out" in design.ports else {}
    if "scan_in" not in design.ports or "scan_out" not in design.ports:
        errors.append("no scan_in or scan_out port")

    def follow(net):
        """SI pins and scan_out bits reached from a net through buffers and inverters, with their inversion."""
        found = []
        queue = [(find(net), 0)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                found.append(("port", outputs[current], inverted))
            for instance, pin in sinks.get(current, []):
                cell, pins = design.instances[instance]
                if instance in scan_flops and pin == "SI":
                    found.append(("flop", instance, inverted))
                    continue
                if instance in spares:
                    found.append(("spare", instance, inverted))
                    continue
                kind = buffer_kind(cells[cell])
                if kind is not None:
                    output_pin = next(name for name, info in cells[cell]["pins"].items() if info["direction"] == "output")
                    queue.append((find(pins[output_pin][0]), inverted ^ kind))
        return found

    chained = set()
    chains = []
    for index in range(CHAINS):
        start = f"scan_in[{index}]"
        net = start
        length = 0
        inversion = 0
        broken = None
        order = []
        while True:
            found = follow(net)
            flops = [item for item in found if item[0] == "flop"]
            ports = [item for item in found if item[0] == "port"]
            if len(flops) == 1 and len(found) == 1:
                flop = flops[0][1]
                if flop in chained:
                    broken = f"{flop} is reached twice"
                    break
                chained.add(flop)
                order.append((flop, inversion ^ flops[0][2]))
                length += 1
                inversion ^= flops[0][2] ^ 1
                net = design.instances[flop][1]["QN"][0]
                continue
            if not flops and len(ports) == 1 and ports[0][1] == f"scan_out[{index}]":
                inversion ^= ports[0][2]
                break
            what = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
            broken = f"after {length} flops, net {net} reaches {what}"
            break
        chains.append((index, length, inversion, broken))
        if orders is not None:
            orders.append(order)

    for index, length, inversion, broken in chains:
        if broken:
            errors.append(f"chain {index} broken: {broken}")
        elif length > MAX_LENGTH:
            errors.append(f"chain {index} has {length} flops, over {MAX_LENGTH}")
    unchained = sorted(scan_flops - chained)
    if unchained:
        errors.append(f"{len(unchained)} SDFH flops on no chain: {', '.join(unchained[:5])}")

    # A spare left out with its SI tied but its output in use would be a flop that scan never reaches
    for spare in sorted(spares):
        cell, pins = design.instances[spare]
        outputs = [net for pin, nets in pins.items()
                   if cells.get(cell, {}).get("pins", {}).get(pin, {}).get("direction") == "output" for net in nets]
        loads = [f"{instance} {pin}" for net in outputs for instance, pin in sinks.get(find(net), [])]
        if loads:
            errors.append(f"{spare} has its SI on a tie net, so it is left out, but drives {', '.join(loads[:5])}")
    return chains, errors


def net_aliases(design):
    """The function that gives a net's representative through the netlist's assigns of one net to another."""
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in design.assigns:
        if not right.startswith("1'b"):
            parent[find(left)] = find(right)
    return find


def spare_flops(design, cells):
    """The spare cells (SPARE_PREFIX*) that are SDFH flops or other storage cells, as two sorted lists: those in use,
    and the unused ones, whose SI is driven by a tie cell or a constant."""
    find = net_aliases(design)
    tied = {find(left) for left, right in design.assigns if right.startswith("1'b")}
    for cell, pins in design.instances.values():
        if is_tie(cells.get(cell)):
            tied.update(find(net) for nets in pins.values() for net in nets)
    in_use, left_out = [], []
    for name, (cell, pins) in sorted(design.instances.items()):
        if not name.startswith(SPARE_PREFIX):
            continue
        if not (cell.startswith("SDFH") or (cell in cells and cells[cell]["storage"] and not cells[cell]["gating"])):
            continue
        scan_input = pins.get("SI", [None])[0]
        unused = scan_input is not None and (scan_input.startswith("1'b") or find(scan_input) in tied)
        (left_out if unused else in_use).append(name)
    return in_use, left_out


def write_table(chains, path):
    """One hex line {flops, inversion} per chain, read by the flush testbench."""
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("".join(f"{length * 2 + inversion:05x}\n" for _, length, inversion, _ in chains))


def is_physical(cell):
    return cell.startswith(("TAPCELL", "FILLER", "DECAP"))


def is_tie(cell):
    """True for a cell without inputs whose every output is a constant (TIELO, TIEHI)."""
    if cell is None or not cell["pins"]:
        return False
    return all(info["direction"] == "output" and info["function"].strip() in ("0", "1") for info in cell["pins"].values())


def buffer_kind(cell):
    """0 for a buffer, 1 for an inverter, None for any other cell."""
    pins = cell["pins"]
    inputs = [name for name, info in pins.items() if info["direction"] == "input"]
    outputs = [info for info in pins.values() if info["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell["storage"] or cell["statetable"]:
        return None
    function = outputs[0]["function"].replace(" ", "").strip("()")
    if function == inputs[0]:
        return 0
    if function in (f"!{inputs[0]}", f"!({inputs[0]})"):
        return 1
    return None


if __name__ == "__main__":
    sys.exit(main())
