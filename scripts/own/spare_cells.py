#!/usr/bin/env python3
"""Spare cells of a final DEF (and netlist): every cluster whole, inputs on the cluster's tie net, outputs open, the
flop's clock on a leaf of the clock tree, every spare FIXED. --level-uses-spares accepts spares rewired by a metal-only
change and lists them. --self-test checks damaged copies of the DEF."""
import argparse
import contextlib
import re
import shutil
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

NAME = "own-spares"
# A cluster of flow/spares.tcl: spare_cNN_KIND, from west to east; the tie cell's output drives every input but the
# flop's clock, the gates' outputs and the flop's QN stay open
CLUSTER = {
    "inv0": "INVx2_ASAP7_75t_L",
    "inv1": "INVx2_ASAP7_75t_L",
    "buf0": "BUFx4f_ASAP7_75t_L",
    "nand0": "NAND2xp5_ASAP7_75t_L",
    "nand1": "NAND2xp5_ASAP7_75t_L",
    "tie": "TIELOx1_ASAP7_75t_L",
    "nor0": "NOR2xp33_ASAP7_75t_L",
    "nor1": "NOR2xp33_ASAP7_75t_L",
    "aoi0": "AOI22xp5_ASAP7_75t_L",
    "oai0": "OAI22xp5_ASAP7_75t_L",
    "xor0": "XOR2xp5_ASAP7_75t_L",
    "flop": "SDFHx1_ASAP7_75t_L",
}
CLUSTERS = 20
PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_c(\d\d)_(\w+)")
TIE, FLOP, CLOCK_PIN = "tie", "flop", "CLK"
# In the routed design the flop hangs on a leaf net, driven by a buffer of the tree; before the tree, on core_clk
TREE_PREFIX = "clkbuf"
CLOCK_PORT = "core_clk"
PORT = "PIN"
FLOP_PINS = ("D", "QN", "SI", "SE")


class CheckError(Exception):
    pass


def listed(items, limit=4):
    items = list(items)
    text = ", ".join(items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


def section(text, name, path):
    """The statements of one DEF section, as many as it declares, each beginning with '-'."""
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no {name} section")
    statements = [part.strip() for part in match.group(2).split(";") if part.strip()]
    unread = next((part for part in statements if not part.startswith("-")), None)
    if unread is not None:
        raise CheckError(f"{path}: unparsed line in {name}: {unread.splitlines()[0][:80]}")
    if len(statements) != int(match.group(1)):
        raise CheckError(f"{path}: {name} declares {match.group(1)} entries, {len(statements)} read")
    return statements


class Connectivity:
    """Masters of all instances, the net of each (instance, pin) and the members of the nets that reach a spare."""

    def __init__(self, label):
        self.label = label
        self.masters = {}
        self.net_of = {}
        self.members = defaultdict(list)

    def add(self, net, members):
        for member in members:
            if member in self.net_of and self.net_of[member] != net:
                raise CheckError(f"{self.label}: {member[0]} {member[1]} on nets {self.net_of[member]} and {net}")
            self.net_of[member] = net
        self.members[net] += members


def read_def(path):
    """Components {name: (master, status, x, y, orient)}, database units and the connectivity of a DEF."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing input: {path}")
    text = path.read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS line")
    components = {}
    connectivity = Connectivity("DEF")
    for statement in section(text, "COMPONENTS", path):
        match = re.fullmatch(r"-\s+(\S+)\s+(\S+)((?:\s+\+\s+.*)?)", statement, re.S)
        if not match:
            raise CheckError(f"{path}: unparsed component: {statement[:80]}")
        name, master, options = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", options)
        if not place and re.search(r"\+\s+(PLACED|FIXED|COVER)\b", options):
            raise CheckError(f"{path}: unparsed placement of {name}: {statement[:80]}")
        status, x, y, orient = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)) if place \
            else ("UNPLACED", 0, 0, None)
        components[name] = (master, status, x, y, orient)
        connectivity.masters[name] = master
    for statement in section(text, "NETS", path):
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"{path}: unparsed net: {statement[:80]}")
        head = re.split(r"\s\+\s", match.group(2) + " ", maxsplit=1)[0]
        if PREFIX not in head:
            continue
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", head).strip():
            raise CheckError(f"{path}: unparsed connections of net {match.group(1)}: {head.strip()[:80]}")
        connectivity.add(match.group(1), members)
    return components, int(units.group(1)), connectivity


def read_netlist(path):
    """The spare instances {name: master} and the connectivity of a netlist."""
    if not Path(path).is_file():
        raise CheckError(f"missing input: {path}")
    try:
        design = Netlist(path)
    except NetlistError as error:
        raise CheckError(str(error))
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in design.assigns:
        if not right.startswith("1'b"):
            parent[find(left)] = find(right)
    connectivity = Connectivity("netlist")
    nets = defaultdict(list)
    for name, (cell, pins) in design.instances.items():
        connectivity.masters[name] = cell
        for pin, bits in pins.items():
            # A bus pin (the macros') counts bit by bit, most significant first as connected
            for index, bit in enumerate(bits):
                nets[find(bit)].append((name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"))
    for port in design.ports:
        for bit in design.bits(port):
            nets[find(bit)].append((PORT, bit))
    for net, members in nets.items():
        if any(instance.startswith(PREFIX) for instance, _ in members):
            connectivity.add(net, members)
    spares = {name: cell for name, (cell, _) in design.instances.items() if name.startswith(PREFIX)}
    return spares, connectivity


def clusters_of(spares, clusters):
    """{cluster number: {kind: name}} of the spare names, and the errors of their names and masters."""
    errors = []
    found = defaultdict(dict)
    for name, master in sorted(spares.items()):
        match = SPARE_NAME.fullmatch(name)
        if not match or match.group(2) not in CLUSTER:
            errors.append(f"{name} ({master}) is not a spare of the cluster plan")
            continue
        number, kind = int(match.group(1)), match.group(2)
        if number >= clusters:
            errors.append(f"{name} belongs to cluster {number:02d}, beyond the {clusters} clusters expected")
            continue
        if master != CLUSTER[kind]:
            errors.append(f"{name} is {master}, not {CLUSTER[kind]}")
        found[number][kind] = name
    for number in range(clusters):
        missing = [kind for kind in CLUSTER if kind not in found.get(number, {})]
        if missing:
            errors.append(f"spare_c{number:02d} lacks {listed(missing, 12)}")
    return found, errors


def direction(cells, master, pin):
    return cells.get(master, {}).get("pins", {}).get(pin, {}).get("direction")


def tie_outputs(cells):
    if CLUSTER[TIE] not in cells:
        raise CheckError(f"{CLUSTER[TIE]} has no Liberty")
    return [pin for pin, info in cells[CLUSTER[TIE]]["pins"].items() if info["direction"] == "output"]


def tie_net_of(connectivity, kinds, cells):
    """The net that the cluster's tie cell drives, or None."""
    if TIE not in kinds:
        return None
    return next((connectivity.net_of.get((kinds[TIE], pin)) for pin in tie_outputs(cells)), None)


def spares_in_use(connectivity, found, cells):
    """Names of the spares, tie cells aside, with an input off their cluster's tie net or an output connected."""
    used = set()
    for number, kinds in found.items():
        tie_net = tie_net_of(connectivity, kinds, cells)
        for kind, name in kinds.items():
            master = connectivity.masters[name]
            if kind == TIE or master not in cells:
                continue
            for pin, info in cells[master]["pins"].items():
                net = connectivity.net_of.get((name, pin))
                if kind == FLOP and pin == CLOCK_PIN:
                    continue
                if info["direction"] == "input" and (net is None or net != tie_net):
                    used.add(name)
                if info["direction"] == "output" and net is not None \
                        and any(member != (name, pin) for member in connectivity.members[net]):
                    used.add(name)
    return used


def check_connections(connectivity, found, cells, before_tree, used=frozenset()):
    """Errors of the tie nets, open outputs and flop clocks of every cluster found. The spares named in used must
    instead have every input off the tie nets and an output connected."""
    errors = []
    label = connectivity.label
    tie_nets = {tie_net_of(connectivity, kinds, cells) for kinds in found.values()} - {None} if used else set()
    for number, kinds in sorted(found.items()):
        cluster = f"spare_c{number:02d}"
        tie_net = None
        if TIE in kinds:
            outputs = tie_outputs(cells)
            tie_net = next((connectivity.net_of.get((kinds[TIE], pin)) for pin in outputs), None)
            if tie_net is None:
                errors.append(f"{label}: {kinds[TIE]} drives no net")
        expected = {(kinds[TIE], pin) for pin in outputs} if TIE in kinds else set()
        for kind, name in kinds.items():
            if kind == TIE:
                continue
            master = connectivity.masters[name]
            if master not in cells:
                errors.append(f"{label}: {name}: {master} has no Liberty")
                continue
            if name in used:
                errors += check_used(connectivity, cells, name, kind, tie_nets, before_tree)
                continue
            for pin, info in cells[master]["pins"].items():
                net = connectivity.net_of.get((name, pin))
                if kind == FLOP and pin == CLOCK_PIN:
                    errors += check_clock(connectivity, cells, name, net, before_tree)
                elif info["direction"] == "input":
                    expected.add((name, pin))
                    if tie_net is None or net != tie_net:
                        errors.append(f"{label}: {name} {pin} on net {net or 'none'}, not on the tie net "
                                      f"{tie_net or '(none)'} of {cluster}")
                elif info["direction"] == "output" and net is not None:
                    others = [f"{instance} {other}" for instance, other in connectivity.members[net]
                              if (instance, other) != (name, pin)]
                    if others:
                        errors.append(f"{label}: {name} {pin} is connected: net {net} reaches {listed(others)}")
        if tie_net is not None:
            others = [f"{instance} {pin}" for instance, pin in connectivity.members[tie_net]
                      if (instance, pin) not in expected]
            if others:
                errors.append(f"{label}: the tie net {tie_net} of {cluster} also reaches {listed(others)}")
    return errors


def check_used(connectivity, cells, name, kind, tie_nets, before_tree):
    """Errors of a spare in use: an input left on a tie net or on no net, every output open, the flop's clock."""
    errors = []
    label = connectivity.label
    connected = False
    for pin, info in cells[connectivity.masters[name]]["pins"].items():
        net = connectivity.net_of.get((name, pin))
        if kind == FLOP and pin == CLOCK_PIN:
            errors += check_clock(connectivity, cells, name, net, before_tree)
        elif info["direction"] == "input" and net is None:
            errors.append(f"{label}: {name} is in use but its {pin} is on no net")
        elif info["direction"] == "input" and net in tie_nets:
            errors.append(f"{label}: {name} is in use but its {pin} is still on the tie net {net}")
        elif info["direction"] == "output" and net is not None:
            connected |= any(member != (name, pin) for member in connectivity.members[net])
    if not connected:
        errors.append(f"{label}: {name} is in use but its output is open")
    return errors


def describe(connectivity, cells, name):
    """One line for a spare in use: name, master, output net and function of the input nets, or the flop's nets."""
    master = connectivity.masters[name]
    short = re.sub(r"_ASAP7_75t_\w+$", "", master)
    pins = cells[master]["pins"]

    def net(pin):
        return (connectivity.net_of.get((name, pin)) or "open").replace("\\", "")

    if cells[master]["storage"]:
        return f"{name} {short} " + " ".join(f"{pin} {net(pin)}" for pin in FLOP_PINS)
    inputs = sorted(pin for pin, info in pins.items() if info["direction"] == "input")
    outputs = sorted(pin for pin, info in pins.items() if info["direction"] == "output")
    function = re.match(r"[A-Z]+\d*", short).group(0)
    return f"{name} {short} {', '.join(net(pin) for pin in outputs)} = {function}({', '.join(net(pin) for pin in inputs)})"


def check_clock(connectivity, cells, name, net, before_tree):
    if net is None:
        return [f"{connectivity.label}: {name} {CLOCK_PIN} is on no net"]
    members = connectivity.members[net]
    drivers = [instance for instance, pin in members if instance.startswith(TREE_PREFIX)
               and direction(cells, connectivity.masters.get(instance), pin) == "output"]
    if drivers or (before_tree and (PORT, CLOCK_PORT) in members):
        return []
    return [f"{connectivity.label}: {name} {CLOCK_PIN} on net {net}, not driven by a {TREE_PREFIX}* instance"
            + (f" nor on {CLOCK_PORT}" if before_tree else "")]


def moved_spares(reference, components, dbu, spares):
    """Errors of the spares that are absent from the reference DEF or sit elsewhere there."""
    placed, reference_dbu, _ = read_def(reference)
    errors = []
    for name in sorted(spares):
        if name not in placed:
            errors.append(f"{name} is not in the reference DEF {reference}")
            continue
        _, _, x, y, orient = components[name]
        _, _, old_x, old_y, old_orient = placed[name]
        if (x / dbu, y / dbu, orient) != (old_x / reference_dbu, old_y / reference_dbu, old_orient):
            errors.append(f"{name} at ({x / dbu:.3f}, {y / dbu:.3f}) {orient}, not where it was in {reference} "
                          f"({old_x / reference_dbu:.3f}, {old_y / reference_dbu:.3f}) {old_orient}")
    return errors


def run(def_path, netlist_path, cache, clusters, before_tree, uses_spares=False, reference=None):
    """Prints the tables, the figures and the verdict line; returns the exit code."""
    try:
        cells = liberty.default_cells(cache)
        components, dbu, connectivity = read_def(def_path)
        spares = {name: values[0] for name, values in components.items() if name.startswith(PREFIX)}
        found, errors = clusters_of(spares, clusters)
        used = spares_in_use(connectivity, found, cells) if uses_spares else set()
        errors += check_connections(connectivity, found, cells, before_tree, used)
        errors += [f"{name} is {components[name][1]}, not FIXED" for name in sorted(spares)
                   if components[name][1] != "FIXED"]
        if reference:
            errors += moved_spares(reference, components, dbu, spares)
        listing = {name: describe(connectivity, cells, name) for name in used}
        if netlist_path:
            netlist_spares, netlist_connectivity = read_netlist(netlist_path)
            differ = sorted(name for name in set(spares) | set(netlist_spares)
                            if spares.get(name) != netlist_spares.get(name))
            if differ:
                errors.append(f"{len(differ)} spares differ between the DEF and {netlist_path} (DEF/netlist): "
                              + listed(f"{name} {spares.get(name, 'absent')}/{netlist_spares.get(name, 'absent')}"
                                       for name in differ))
            netlist_found, _ = clusters_of(netlist_spares, clusters)
            netlist_used = spares_in_use(netlist_connectivity, netlist_found, cells) if uses_spares else set()
            errors += check_connections(netlist_connectivity, netlist_found, cells, before_tree, netlist_used)
            if netlist_used != used:
                errors.append(f"spares in use differ between the DEF and {netlist_path}: "
                              + listed(sorted(used ^ netlist_used)))
            netlist_listing = {name: describe(netlist_connectivity, cells, name) for name in netlist_used}
            rewired = sorted(name for name in used & netlist_used if listing[name] != netlist_listing[name])
            if rewired:
                errors.append(f"{len(rewired)} spares in use are wired differently in the DEF and {netlist_path}: "
                              + listed(rewired))
            # The netlist's names carry no DEF escapes, so its lines are the ones listed
            listing = netlist_listing
    except (FileNotFoundError, ValueError, CheckError) as error:
        print(f"{NAME}: FAIL: {error}")
        return 1
    print(f"{NAME}: read {def_path} ({len(components)} components, {len(spares)} {PREFIX}*)"
          + (f" and {netlist_path}" if netlist_path else ""))

    counts = Counter(spares.values())
    expected = Counter(CLUSTER.values())
    masters = list(dict.fromkeys(CLUSTER.values())) + sorted(set(counts) - set(expected))
    if uses_spares:
        in_use = Counter(spares[name] for name in used)
        print(f"{'master':<22} {'cells':>5} {'expected':>8} {'used':>5} {'unused':>6}")
        for master in masters:
            print(f"{master:<22} {counts[master]:>5} {expected[master] * clusters:>8} {in_use[master]:>5} "
                  f"{counts[master] - in_use[master]:>6}")
        print(f"{'all':<22} {sum(counts.values()):>5} {len(CLUSTER) * clusters:>8} {len(used):>5} "
              f"{len(spares) - len(used):>6}")
    else:
        print(f"{'master':<22} {'cells':>5} {'expected':>8}")
        for master in masters:
            print(f"{master:<22} {counts[master]:>5} {expected[master] * clusters:>8}")
        print(f"{'all':<22} {sum(counts.values()):>5} {len(CLUSTER) * clusters:>8}")

    whole = 0
    print(f"{'cluster':<10} {'x_um':>8} {'y_um':>8} {'cells':>5}  status")
    for number in range(clusters):
        names = found.get(number, {}).values()
        if not names:
            print(f"spare_c{number:02d}  {'-':>8} {'-':>8} {0:>5}  missing")
            continue
        x = min(components[name][2] for name in names) / dbu
        ys = sorted({components[name][3] / dbu for name in names})
        statuses = sorted({components[name][1] for name in names})
        whole += len(names) == len(CLUSTER) and all(spares[name] == CLUSTER[kind] for kind, name in found[number].items())
        taken = sum(name in used for name in names)
        print(f"spare_c{number:02d}  {x:>8.3f} {'/'.join(f'{y:.3f}' for y in ys):>8} {len(names):>5}  {'/'.join(statuses)}"
              + (f", {taken} used" if taken else ""))
    if uses_spares:
        print(f"spares in use ({len(used)}):")
        for name in sorted(listing):
            print(f"  {listing[name]}")
    print(f"FIGURE own_spare_cells {len(spares)}")
    print(f"FIGURE own_spare_clusters {whole}")
    if uses_spares:
        print(f"FIGURE own_spare_used {len(used)}")
    for error in errors:
        print(f"{NAME}: error: {error}")
    inputs = f"{def_path}" + (f" and {netlist_path}" if netlist_path else "")
    if errors:
        print(f"{NAME}: FAIL: {len(errors)} error{'s' if len(errors) != 1 else ''}, the first: {errors[0]}; "
              f"{whole} of {clusters} clusters whole ({len(spares)} cells) in {inputs}")
        return 1
    clock = f"{TREE_PREFIX}* leaves" + (f" or {CLOCK_PORT}" if before_tree else "")
    if uses_spares:
        where = f" where they were in {reference}" if reference else " (positions not compared, no reference DEF)"
        unused = len(spares) - len(used) - counts[CLUSTER[TIE]]
        print(f"{NAME}: PASS: {whole} of {clusters} clusters whole ({len(spares)} cells), {len(used)} in use with no "
              f"input on a tie net, {unused} unused with inputs on their tie nets and outputs open, "
              f"flop clocks on {clock}, all FIXED{where}, in {inputs}")
        return 0
    print(f"{NAME}: PASS: {whole} of {clusters} clusters whole ({len(spares)} cells), inputs on their tie nets, "
          f"outputs open, flop clocks on {clock}, all FIXED, in {inputs}")
    return 0


# Text edits for the damaged copies
def once(source, pattern, replacement, what):
    changed, count = re.subn(pattern, replacement, source, count=1, flags=re.M | re.S)
    if count != 1:
        raise CheckError(f"could not {what}")
    return changed


def connect(source, net, member):
    """Adds ( instance pin ) to a net of a DEF's text."""
    return once(source, rf"^(\s*-\s+{re.escape(net)})(\s)", rf"\1 ( {member} )\2", f"add ( {member} ) to net {net}")


def disconnect(source, member):
    instance, pin = member.split()
    return once(source, rf"\(\s*{instance}\s+{pin}\s*\)", "", f"remove ( {member} )")


def remove_component(source, name):
    """A DEF's text without the component and its pins on nets."""
    dropped = once(source, rf"^\s*-\s+{name}\s[^;]*;\n", "", f"remove the component {name}")
    dropped = once(dropped, r"^(COMPONENTS\s+)(\d+)", lambda match: f"{match.group(1)}{int(match.group(2)) - 1}",
                   "lower the component count")
    return re.sub(rf"\(\s*{name}\s+\S+\s*\)", "", dropped)


def remove_instance(source, name):
    return once(source, rf"^[ \t]*\S+\s+{re.escape(name)}\s*\(.*?\);[ \t]*\n", "", f"remove the instance {name}")


def set_pin(source, instance, pin, net):
    """A netlist's text with one pin of one plainly named instance on another net."""
    head = re.search(rf"^[ \t]*\S+\s+{re.escape(instance)}\s*\(", source, re.M)
    if not head:
        raise CheckError(f"no instance {instance} in the netlist")
    end = source.index(";", head.end())
    body = once(source[head.end():end], rf"\.{pin}\s*\([^()]*\)", f".{pin}({net})", f"find pin {pin} of {instance}")
    return source[:head.end()] + body + source[end:]


def damaged_copies(text, clusters):
    """Copies of the DEF's text, each with one damage: (name, what, text, the error expected)."""
    number, other = clusters // 2, (clusters // 2 + 1) % clusters
    cluster, neighbour = f"spare_c{number:02d}", f"spare_c{other:02d}"

    def tie_net(name):
        match = re.search(rf"^\s*-\s+(\S+)\s[^;]*?\(\s*{name}_tie\s+L\s*\)", text, re.M | re.S)
        if not match:
            raise CheckError(f"no net on {name}_tie L in the DEF")
        return match.group(1)

    own, theirs = tie_net(cluster), tie_net(neighbour)
    removed = f"{cluster}_nor1"
    dropped = remove_component(text, removed)
    moved = connect(disconnect(text, f"{cluster}_nand0 A"), theirs, f"{cluster}_nand0 A")
    output = connect(text, own, f"{cluster}_inv0 Y")
    clock = connect(disconnect(text, f"{cluster}_flop {CLOCK_PIN}"), own, f"{cluster}_flop {CLOCK_PIN}")
    placed = once(text, rf"^(\s*-\s+{cluster}_xor0\s+\S+\s+\+\s+)FIXED\b", r"\1PLACED", f"unfix {cluster}_xor0")
    return [
        ("removed", f"{removed} removed", dropped, f"{cluster} lacks nor1"),
        ("input_off_tie", f"{cluster}_nand0 A moved to the tie net {theirs} of {neighbour}", moved,
         f"{cluster}_nand0 A on net {theirs}, not on the tie net {own}"),
        ("output_connected", f"{cluster}_inv0 Y joined to the tie net {own}", output, f"{cluster}_inv0 Y is connected"),
        ("clock_off_tree", f"{cluster}_flop {CLOCK_PIN} moved to the tie net {own}", clock,
         f"{cluster}_flop {CLOCK_PIN} on net {own}, not driven"),
        ("not_fixed", f"{cluster}_xor0 PLACED in place of FIXED", placed, f"{cluster}_xor0 is PLACED, not FIXED"),
    ]


def verilog_name(net):
    return net if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net) else f"\\{net} "


def used_damages(text, netlist_text, cache, clusters, reference, def_path):
    """Copies for a level that uses spares, each with one damage in the DEF and, if given, the netlist: (name, what,
    DEF text, netlist text or None, the error expected)."""
    cells = liberty.default_cells(cache)
    components, dbu, connectivity = read_def(def_path)
    spares = {name: values[0] for name, values in components.items() if name.startswith(PREFIX)}
    found, _ = clusters_of(spares, clusters)
    used = spares_in_use(connectivity, found, cells)
    gates = sorted(name for name in used if not cells[spares[name]]["storage"])
    if not gates:
        raise CheckError("no spare gate is in use, so none can be damaged")
    gate = gates[0]
    number = int(SPARE_NAME.fullmatch(gate).group(1))
    tie_net = tie_net_of(connectivity, found[number], cells)
    pins = cells[spares[gate]]["pins"]
    first = sorted(pin for pin, info in pins.items() if info["direction"] == "input")[0]
    output = next(connectivity.net_of[(gate, pin)] for pin, info in pins.items() if info["direction"] == "output")
    order = [(clusters // 2 + step) % clusters for step in range(clusters)]
    unused = next((found[other]["nand0"] for other in order
                   if "nand0" in found.get(other, {}) and found[other]["nand0"] not in used), None)
    if tie_net is None or unused is None:
        raise CheckError(f"no tie net beside {gate} or no unused nand0 to damage")

    def netlist(edit):
        return None if netlist_text is None else edit(netlist_text)

    damages = [
        ("removed_used", f"{gate}, in use, removed", remove_component(text, gate),
         netlist(lambda source: remove_instance(source, gate)), f"{gate.rsplit('_', 1)[0]} lacks {gate.rsplit('_', 1)[1]}"),
        ("used_input_tied", f"{gate} {first} put back on the tie net {tie_net}",
         connect(disconnect(text, f"{gate} {first}"), tie_net, f"{gate} {first}"),
         netlist(lambda source: set_pin(source, gate, first, verilog_name(tie_net.replace("\\", "")))),
         f"{gate} is in use but its {first} is still on the tie net {tie_net}"),
        ("unused_input_moved", f"{unused} A moved off the tie net to {output}",
         connect(disconnect(text, f"{unused} A"), output, f"{unused} A"),
         netlist(lambda source: set_pin(source, unused, "A", verilog_name(output.replace("\\", "")))),
         f"{unused} is in use but its B is still on the tie net"),
    ]
    if reference:
        shifted = f"spare_c{order[0]:02d}_inv1"
        moved = once(text, rf"^(\s*-\s+{shifted}\s+\S+\s+\+\s+FIXED\s+\(\s*)(-?\d+)",
                     lambda match: f"{match.group(1)}{int(match.group(2)) + dbu}", f"shift {shifted}")
        damages.append(("moved", f"{shifted} shifted by 1 um", moved, None, f"{shifted} at ("))
    return damages


def self_test(def_path, netlist_path, cache, clusters, before_tree, folder, uses_spares=False, reference=None):
    """The undamaged DEF passes; copies with one spare removed, an input off the tie net, an output connected, the
    flop's clock off the tree or a spare not FIXED must each fail with their error. For a level that uses spares,
    the copies have a spare in use removed, a spare in use with an input back on the tie net, an unused spare with an
    input moved off it, the flop's clock off the tree, a spare not FIXED and, with a reference DEF, a spare moved."""
    folder = Path(folder)
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    try:
        if not Path(def_path).is_file():
            raise CheckError(f"missing input: {def_path}")
        text = Path(def_path).read_text()
        damages = [(name, what, damaged, None, expected) for name, what, damaged, expected in damaged_copies(text, clusters)]
        if uses_spares:
            netlist_text = Path(netlist_path).read_text() if netlist_path else None
            damages = used_damages(text, netlist_text, cache, clusters, reference, def_path) \
                + [damage for damage in damages if damage[0] in ("clock_off_tree", "not_fixed")]
    except (FileNotFoundError, ValueError, CheckError) as error:
        print(f"{NAME} self-test: FAIL: {error}")
        return 1

    log = folder / "undamaged.log"
    with open(log, "w") as stream, contextlib.redirect_stdout(stream):
        code = run(def_path, netlist_path, cache, clusters, before_tree, uses_spares, reference)
    print(f"--- undamaged: {def_path}" + (f" and {netlist_path}" if netlist_path else "") + f" (log {log})")
    print(log.read_text().splitlines()[-1])
    if code != 0:
        print(f"{NAME} self-test: FAIL: the undamaged DEF does not pass")
        return 1
    missed = []
    for name, what, text, netlist_text, expected in damages:
        damaged = folder / name / Path(def_path).name
        damaged.parent.mkdir()
        damaged.write_text(text)
        damaged_netlist = None
        if netlist_text is not None:
            damaged_netlist = folder / name / Path(netlist_path).name
            damaged_netlist.write_text(netlist_text)
            what += ", in the DEF and the netlist"
        log = folder / name / "check.log"
        with open(log, "w") as stream, contextlib.redirect_stdout(stream):
            code = run(str(damaged), damaged_netlist and str(damaged_netlist), cache, clusters, before_tree, uses_spares,
                       reference)
        output = log.read_text()
        caught = code == 1 and expected in output
        print(f"--- {name}: {what} ({damaged})")
        print("\n".join(line for line in output.splitlines() if expected in line or line.startswith(f"{NAME}: FAIL")
                        or line.startswith(f"{NAME}: PASS")))
        print(f"{'caught' if caught else 'MISSED'}: '{expected}' (exit {code})")
        if not caught:
            missed.append(name)
    if missed:
        print(f"{NAME} self-test: FAIL: {', '.join(missed)} not caught")
        return 1
    print(f"{NAME} self-test: PASS: the undamaged DEF passes and {len(damages)} of {len(damages)} damaged copies fail "
          f"({', '.join(name for name, *_ in damages)})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--netlist", help="final netlist, checked for the same spares and connections")
    parser.add_argument("--clusters", type=int, default=CLUSTERS, help="spare clusters expected")
    parser.add_argument("--before-tree", action="store_true",
                        help=f"accept the flop's clock on {CLOCK_PORT}, as in the placed DEF before the clock tree")
    parser.add_argument("--cache", default="build/own/liberty")
    parser.add_argument("--level-uses-spares", action="store_true",
                        help="accept spares rewired by a metal-only change: each must have no input left on a tie net "
                             "and is listed with its function; the unused ones are checked as before")
    parser.add_argument("--reference-def", metavar="DEF",
                        help="with --level-uses-spares, the DEF before the change, where every spare must sit as now")
    parser.add_argument("--self-test", metavar="FOLDER", help="check damaged copies of the DEF written here")
    arguments = parser.parse_args()
    # A level without spares is checked with --clusters 0: then any spare_* cell fails
    if arguments.clusters < (2 if arguments.self_test else 0):
        parser.error(f"--clusters must be at least {2 if arguments.self_test else 0}")
    if arguments.reference_def and not arguments.level_uses_spares:
        parser.error("--reference-def needs --level-uses-spares")
    if arguments.self_test:
        return self_test(arguments.def_file, arguments.netlist, arguments.cache, arguments.clusters, arguments.before_tree,
                         arguments.self_test, arguments.level_uses_spares, arguments.reference_def)
    return run(arguments.def_file, arguments.netlist, arguments.cache, arguments.clusters, arguments.before_tree,
               arguments.level_uses_spares, arguments.reference_def)


if __name__ == "__main__":
    sys.exit(main())
