#!/usr/bin/env python3
"""Gate-level edits of ECO 2 on the compact derivative's routed netlist: SWAP_SLOT on spare cells alone.

The new logic of tmc_ingress (the flip term, the address decode of S0, the armed flag and the tx_on level of the last
sample) is mapped by hand onto the spare masters of the clusters (INVx2, NAND2xp5, NOR2xp33, AOI22xp5, XOR2xp5 and
SDFHx1). Its inputs are nets of the routed netlist or outputs of spares. The script picks the clusters nearest S0,
places each gate on a slot of them so that the wire is short, joins the two spare flops to the scan chains and writes
the connections that the ECO stage makes.
"""
import argparse
import itertools
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "own"))
from netlist import Netlist, NetlistError  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "L", "H"}
SLOTS = {
    "INV": ["inv0", "inv1"],
    "NAND2": ["nand0", "nand1"],
    "NOR2": ["nor0", "nor1"],
    "AOI22": ["aoi0"],
    "OAI22": ["oai0"],
    "XOR2": ["xor0"],
    "BUF": ["buf0"],
    "FLOP": ["flop"],
}
PINS = {
    "INV": ["A"],
    "BUF": ["A"],
    "NAND2": ["A", "B"],
    "NOR2": ["A", "B"],
    "XOR2": ["A", "B"],
    "AOI22": ["A1", "A2", "B1", "B2"],
    "OAI22": ["A1", "A2", "B1", "B2"],
}
OUTPUT = {"INV": "Y", "BUF": "Y", "NAND2": "Y", "NOR2": "Y", "XOR2": "Y", "AOI22": "Y", "OAI22": "Y"}

# The new logic. Names in capitals are nets of the routed netlist, found below; the others are new nets, named
# after what they carry (_n for the complement).
#   flip = armed & !last_tx_on & s0_sample & s0_tx_on
#   slot (SWAP_SLOT in S0) and swap (SWAP in S0): s0_pkt and s0_x[31:24] equal to 0x03 or 0x01
#   armed next = rst ? 0 : pipe_en ? (armed | slot) & !flip & !swap : armed
#   last_tx_on next = rst ? 1 : pipe_en & s0_sample ? s0_tx_on : last_tx_on
# Because pipe_en = adv | rst, pipe_en is 1 whenever rst is, so each register's reset term can ride on the data
# side of its hold multiplexer, and pipe_en, which comes late from out_ready, meets only that multiplexer.
GATES = [
    ("armed_sample", "NOR2", ["armed_n", "SAMPLE_N"]),
    ("armed_sample_n", "INV", ["armed_sample"]),
    ("opening_n", "NAND2", ["TX_ON", "last_tx_on_n"]),
    ("flip", "NOR2", ["armed_sample_n", "opening_n"]),
    ("addr_31_30", "NAND2", ["X31_N", "X30_N"]),
    ("addr_29_28", "NAND2", ["X29_N", "X28_N"]),
    ("addr_31_28_zero", "NOR2", ["addr_31_30", "addr_29_28"]),
    ("addr_27_26_zero", "NOR2", ["X27", "X26"]),
    ("pkt_24", "NOR2", ["PKT_N", "X24_N"]),
    ("pkt_low_n", "NAND2", ["addr_27_26_zero", "pkt_24"]),
    ("pkt_low", "INV", ["pkt_low_n"]),
    ("swap_any_n", "NAND2", ["addr_31_28_zero", "pkt_low"]),
    ("swap_any", "INV", ["swap_any_n"]),
    ("swap_slot_n", "NAND2", ["swap_any", "X25"]),
    ("swap", "NOR2", ["swap_any_n", "X25"]),
    ("armed_keep", "AOI22", ["armed_n", "swap_slot_n", "swap", "swap"]),
    ("armed_keep_rst_n", "NAND2", ["armed_keep", "RST_N"]),
    ("armed_next", "NOR2", ["armed_keep_rst_n", "flip"]),
    ("armed_next_n", "INV", ["armed_next"]),
    ("pipe_en_n", "INV", ["PIPE_EN"]),
    ("armed_d", "AOI22", ["PIPE_EN", "armed_next_n", "pipe_en_n", "armed_n"]),
    ("sample", "INV", ["SAMPLE_N"]),
    ("last_next", "AOI22", ["sample", "TX_ON_N", "SAMPLE_N", "last_tx_on_n"]),
    ("rst", "INV", ["RST_N"]),
    ("last_next_rst_n", "NOR2", ["rst", "last_next"]),
    ("last_tx_on_d", "AOI22", ["PIPE_EN", "last_next_rst_n", "pipe_en_n", "last_tx_on_n"]),
    ("active_set_flip_n", "XOR2", ["ACTIVE_SET_N", "flip"]),
    ("s1_set_d", "XOR2", ["S0_SET", "flip"]),
]
# Spare flops: D net, QN net
FLOPS = [("armed_d", "armed_n"), ("last_tx_on_d", "last_tx_on_n")]
NET_PREFIX = "eco2_"
# Weight of a new net's wire by its driver: the xp33 and xp5 spares are weak, and a long net behind them is slow
DRIVE_WEIGHT = {"NOR2": 3.0, "NAND2": 2.0, "AOI22": 2.5, "OAI22": 2.5, "XOR2": 2.0, "INV": 1.0, "BUF": 0.7, "FLOP": 1.5}


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out")


def master_kind(master):
    for kind in ("INV", "NAND2", "NOR2", "AOI22", "OAI22", "XOR2", "BUF"):
        if master.startswith(kind):
            return kind
    if master.startswith("SDFH"):
        return "FLOP"
    return None


class Design:
    def __init__(self, netlist, positions):
        self.cells = {name: (cell, {pin: bits[0] for pin, bits in pins.items() if len(bits) == 1})
                      for name, (cell, pins) in netlist.instances.items()}
        self.ports = netlist.ports
        self.positions = positions
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def one(self, pattern):
        found = [name for name in self.cells if re.fullmatch(pattern, name)]
        if len(found) != 1:
            raise NetlistError(f"{len(found)} instances match {pattern}")
        return found[0]

    def pin_net(self, name, pin):
        net = self.cells[name][1].get(pin)
        if net is None:
            raise NetlistError(f"{name} has no net on {pin}")
        return net

    def inverted(self, net):
        """Net of an inverter driven by net."""
        found = [self.pin_net(name, "Y") for name, pin in self.loads.get(net, [])
                 if self.cells[name][0].startswith("INV")]
        if not found:
            raise NetlistError(f"no inverter on {net}")
        return sorted(found)[0]

    def position(self, name):
        if name not in self.positions:
            raise NetlistError(f"{name} has no place in the DEF")
        return self.positions[name]

    def net_points(self, net):
        points = [self.position(name) for name, pin in self.loads.get(net, []) if name in self.positions]
        if net in self.driver and self.driver[net][0] in self.positions:
            points.append(self.position(self.driver[net][0]))
        return points


def read_high_nets(def_path, layers=("M6", "M7", "M8", "M9")):
    """Nets whose wire reaches a layer that the ECO holds."""
    high = set()
    inside = False
    current = None
    for line in Path(def_path).read_text().splitlines():
        if re.match(r"NETS \d+ ;", line):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if inside:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
            if re.search(r"(?:ROUTED|NEW) (%s)\b" % "|".join(layers), line):
                high.add(current)
    return high


def read_positions(def_path):
    positions = {}
    units = 1000
    inside = False
    for line in Path(def_path).read_text().splitlines():
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if match:
                positions[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if not positions:
        raise NetlistError(f"{def_path}: no placed component")
    return positions


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def existing_nets(design, hold_term, high_nets):
    """Nets of the routed netlist that the new logic reads, by what they carry."""
    nets = {}
    sample = design.one(r"u_ingress\.s0_sample\$.*")
    tx_on = design.one(r"u_ingress\.s0_tx_on\$.*")
    pkt = design.one(r"u_ingress\.s0_pkt\$.*")
    active = design.one(r"u_ingress\.active_set\$.*")
    nets["SAMPLE_N"] = design.pin_net(sample, "QN")
    nets["TX_ON_N"] = design.pin_net(tx_on, "QN")
    nets["TX_ON"] = design.inverted(nets["TX_ON_N"])
    nets["PKT_N"] = design.pin_net(pkt, "QN")
    nets["ACTIVE_SET_N"] = design.pin_net(active, "QN")
    for bit in range(24, 32):
        flop = design.one(rf"u_ingress\.s0_x\[{bit}\]\$.*")
        nets[f"X{bit}_N"] = design.pin_net(flop, "QN")
        nets[f"X{bit}"] = design.inverted(nets[f"X{bit}_N"])
    s1_set = design.one(r"s1_set\$.*")
    nets["S0_SET"] = design.pin_net(s1_set, "D")

    # pipe_en: the enable of S0's clock gate
    nets["PIPE_EN"] = design.pin_net(design.one(r"u_ingress\.u_cgate_s0\.u_icg"), "ENA")
    if hold_term == "adv":
        nets["PIPE_EN"] = advance_net(design)

    # !rst: of the nets that the reset register drives through buffers and inverters, the one nearest S0 whose wire
    # keeps off the held layers. A branch onto a net with wire up there could climb to it.
    reset = design.one(r"u_ctrl\.rst\$.*")
    polarity = {design.pin_net(reset, "QN"): False}
    queue = list(polarity)
    while queue:
        net = queue.pop()
        for name, pin in design.loads.get(net, []):
            master = design.cells[name][0]
            if master.startswith(("BUF", "INV", "HB")):
                out = design.pin_net(name, "Y")
                if out not in polarity:
                    polarity[out] = polarity[net] ^ master.startswith("INV")
                    queue.append(out)
    centre = design.position(active)
    candidates = sorted((min(distance(point, centre) for point in design.net_points(net)), net)
                        for net, high in polarity.items() if not high and net not in high_nets)
    if not candidates:
        raise NetlistError("no !rst net keeps off the held layers")
    nets["RST_N"] = candidates[0][1]
    return nets


def advance_net(design):
    """adv = out_ready | !out_valid, at the net that reaches S0's skid logic."""
    out_valid = design.one(r"u_egress\.out_valid\$.*")
    first = design.pin_net(out_valid, "QN")
    for name, pin in design.loads.get(first, []):
        if design.cells[name][0].startswith("OR2"):
            net = design.pin_net(name, "Y")
            reached = [net]
            for buffer, buffer_pin in design.loads.get(net, []):
                if design.cells[buffer][0].startswith("BUF"):
                    reached.append(design.pin_net(buffer, "Y"))
            for candidate in reached:
                if any(load.startswith("u_ingress.") for load, load_pin in design.loads.get(candidate, [])):
                    return candidate
    raise NetlistError("no adv net reaches u_ingress")


def clusters_of(design):
    clusters = {}
    for name, (cell, pins) in design.cells.items():
        match = re.fullmatch(r"(spare_c\d+)_(\w+)", name)
        if match and match.group(2) != "tie":
            clusters.setdefault(match.group(1), {})[match.group(2)] = name
    return clusters


def choose_clusters(design, clusters, centre, names):
    needed = {}
    for net, kind, inputs in GATES:
        needed[kind] = needed.get(kind, 0) + 1
    needed["FLOP"] = len(FLOPS)
    order = sorted(clusters, key=lambda cluster: distance(design.position(clusters[cluster]["flop"]), centre))
    if names:
        order = names
    chosen = []
    for cluster in order:
        chosen.append(cluster)
        if all(sum(1 for c in chosen for slot in SLOTS[kind] if slot in clusters[c]) >= count
               for kind, count in needed.items()):
            return chosen
    raise NetlistError(f"clusters {order} hold too few spares for {needed}")


def assign(design, clusters, chosen, nets):
    """Gate to spare slot, by kind, then pairwise swaps while the estimated wire shrinks."""
    slots = {kind: [clusters[c][slot] for c in chosen for slot in SLOTS[kind] if slot in clusters[c]] for kind in SLOTS}
    items = [(net, kind) for net, kind, inputs in GATES] + [(d, "FLOP") for d, q in FLOPS]
    placement = {}
    for kind in SLOTS:
        members = [net for net, k in items if k == kind]
        for net, spare in zip(members, slots[kind]):
            placement[(net, kind)] = spare

    def cost():
        total = 0.0
        points = {}
        weight = {}
        for (net, kind), spare in placement.items():
            weight[net if kind != "FLOP" else dict(FLOPS)[net]] = DRIVE_WEIGHT[kind]
            position = design.position(spare)
            output = net if kind != "FLOP" else dict(FLOPS)[net]
            points.setdefault(output, []).append(position)
            for name in (GATES_BY_NET[net][2] if kind != "FLOP" else [net]):
                points.setdefault(name, []).append(position)
        for name, where in points.items():
            if name in nets:
                existing = design.net_points(nets[name])
                # A tap reaches the nearest pin of the existing net
                total += sum(min(distance(point, other) for other in existing) for point in where)
            else:
                xs = [point[0] for point in where]
                ys = [point[1] for point in where]
                total += weight[name] * (max(xs) - min(xs) + max(ys) - min(ys))
        return total

    best = cost()
    improved = True
    while improved:
        improved = False
        for kind in SLOTS:
            keys = [key for key in placement if key[1] == kind]
            free = [spare for spare in slots[kind] if spare not in placement.values()]
            for key in keys:
                for other in [k for k in keys if k != key] + free:
                    old = dict(placement)
                    if other in free:
                        placement[key] = other
                    else:
                        placement[key], placement[other] = placement[other], placement[key]
                    trial = cost()
                    if trial < best - 1e-9:
                        best = trial
                        improved = True
                        free = [spare for spare in slots[kind] if spare not in placement.values()]
                    else:
                        placement.clear()
                        placement.update(old)
    return placement, best


GATES_BY_NET = {net: (net, kind, inputs) for net, kind, inputs in GATES}


def chains(design):
    """Scan chain (its scan_in port) of each scan flop, and the source of each flop's scan input."""

    def source(net):
        for step in range(64):
            if net not in design.driver:
                return ("port", net)
            name, pin = design.driver[net]
            master = design.cells[name][0]
            if master.startswith("SDFH"):
                return ("flop", name)
            if not master.startswith(("BUF", "INV", "HB")):
                return ("other", name)
            net = design.pin_net(name, "A")
        raise NetlistError(f"scan path through {net} does not end")

    heads = {name: source(pins["SI"]) for name, (cell, pins) in design.cells.items()
             if cell.startswith("SDFH") and "SI" in pins}
    following = {}
    for name, head in heads.items():
        if head[0] in ("flop", "port"):
            if head in following:
                raise NetlistError(f"{head[1]} feeds two scan inputs")
            following[head] = name
    owner = {}
    for port in [head for head in following if head[0] == "port"]:
        at = following[port]
        while at is not None:
            if at in owner:
                raise NetlistError(f"scan chains meet at {at}")
            owner[at] = (port[1], None)
            at = following.get(("flop", at))
    return owner, heads


def scan_links(design, spares, high_nets):
    """For each spare flop, the cut of a chain between the two neighbouring flops nearest to it, one chain a flop.
    The cut net is routed anew, so it must not have wire on a held layer."""
    owner, heads = chains(design)
    counts = {}
    for name, (chain, unused) in owner.items():
        counts[chain] = counts.get(chain, 0) + 1
    links = []
    for name, (kind, at) in heads.items():
        if kind != "flop" or name.startswith("spare_") or at.startswith("spare_"):
            continue
        if not owner.get(name, (None,))[0] or not str(owner[name][0]).startswith("scan_in"):
            continue
        if design.pin_net(name, "SI") in high_nets:
            continue
        links.append((name, at, owner[name][0]))
    choice = {}
    used_chains = set()
    for spare in spares:
        here = design.position(spare)
        best = None
        for sink, source, chain in links:
            if chain in used_chains:
                continue
            extra = distance(design.position(source), here) + distance(here, design.position(sink))
            if best is None or extra < best[0]:
                best = (extra, sink, source, chain)
        if best is None:
            raise NetlistError(f"no scan link for {spare}")
        choice[spare] = best
        used_chains.add(best[3])
    return choice, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True, help="connection list for the ECO stage")
    parser.add_argument("--report", required=True, help="mapping, spares used and scan cuts")
    parser.add_argument("--clusters", default="", help="comma-separated clusters in place of the nearest")
    parser.add_argument("--hold-term", choices=("pipe_en", "adv"), default="pipe_en")
    args = parser.parse_args()

    try:
        design = Design(Netlist(args.netlist), read_positions(args.def_file))
        high_nets = read_high_nets(args.def_file)
        nets = existing_nets(design, args.hold_term, high_nets)
        s0 = [design.position(design.one(pattern)) for pattern in
              (r"u_ingress\.s0_sample\$.*", r"u_ingress\.s0_tx_on\$.*", r"u_ingress\.s0_pkt\$.*",
               r"u_ingress\.active_set\$.*")]
        centre = (sum(p[0] for p in s0) / len(s0), sum(p[1] for p in s0) / len(s0))
        clusters = clusters_of(design)
        chosen = choose_clusters(design, clusters, centre, [c for c in args.clusters.split(",") if c])
        placement, wire = assign(design, clusters, chosen, nets)
    except (NetlistError, FileNotFoundError) as error:
        print(f"eco2-edits: {error}")
        return 1

    def resolve(name):
        return nets[name] if name in nets else NET_PREFIX + name

    edits = []
    report = []
    new_nets = sorted({NET_PREFIX + net for net, kind, inputs in GATES} | {NET_PREFIX + q for d, q in FLOPS})
    for net in new_nets:
        edits.append(f"net {net}")
    for net, kind, inputs in GATES:
        spare = placement[(net, kind)]
        for pin, source in zip(PINS[kind], inputs):
            edits.append(f"connect {spare} {pin} {resolve(source)}")
        edits.append(f"connect {spare} {OUTPUT[kind]} {resolve(net)}")
        report.append(f"gate {spare} {design.cells[spare][0]} {resolve(net)} = {kind}({', '.join(resolve(i) for i in inputs)})")

    # Rewired loads of the release
    # Every load of the set bit's QN but the scan chain now reads set ^ flip; s1_set reads s0_set ^ flip.
    active_n = nets["ACTIVE_SET_N"]
    for name, pin in sorted(design.loads[active_n]):
        if pin == "SI":
            continue
        edits.append(f"connect {name} {pin} {resolve('active_set_flip_n')}")
        report.append(f"rewire {name}/{pin} {active_n} -> {resolve('active_set_flip_n')}")
    s1_set = design.one(r"s1_set\$.*")
    edits.append(f"connect {s1_set} D {resolve('s1_set_d')}")
    report.append(f"rewire {s1_set}/D {nets['S0_SET']} -> {resolve('s1_set_d')}")

    # Spare flops: data, scan
    flops = {d: placement[(d, "FLOP")] for d, q in FLOPS}
    links, counts = scan_links(design, list(flops.values()), high_nets)
    for d, q in FLOPS:
        spare = flops[d]
        extra, sink, source, chain = links[spare]
        sink_si = design.pin_net(sink, "SI")
        scan_enable = design.pin_net(sink, "SE")
        edits.append(f"connect {spare} D {resolve(d)}")
        edits.append(f"connect {spare} QN {resolve(q)}")
        edits.append(f"connect {spare} SI {sink_si}")
        edits.append(f"connect {spare} SE {scan_enable}")
        edits.append(f"connect {sink} SI {resolve(q)}")
        report.append(f"flop {spare} {design.cells[spare][0]} D {resolve(d)} QN {resolve(q)} "
                      f"chain {chain} between {source} and {sink} ({extra:.1f} um to both), "
                      f"{counts.get(chain, 0)} -> {counts.get(chain, 0) + 1} flops; SE {scan_enable}")

    used = sorted(set(placement.values()))
    by_master = {}
    for spare in used:
        by_master[design.cells[spare][0]] = by_master.get(design.cells[spare][0], 0) + 1
    header = [f"clusters {','.join(chosen)}", f"hold_term {args.hold_term}",
              f"weighted_wire_um {wire:.1f}", f"spares_used {len(used)}"]
    header += [f"master {master} {count}" for master, count in sorted(by_master.items())]
    header += [f"input {name} {net}" for name, net in sorted(nets.items())]
    Path(args.output).write_text("# Generated by scripts/eco2_edits.py\n" + "\n".join(edits) + "\n")
    Path(args.report).write_text("\n".join(header + report) + "\n")
    print("\n".join(header))
    return 0


if __name__ == "__main__":
    sys.exit(main())
