#!/usr/bin/env python3
"""ECO 2's DEF: the derivative's routed DEF with the changed nets taken from the routing session.

Only the nets of the edit list change: their connections and wire come from the session's DEF, every other line of
the start DEF is kept as it is. The script also lists the layers on which wire or vias were removed or added.
"""
import argparse
import re
import sys
from pathlib import Path

VIA_CUT = {f"VIA{n}{n + 1}": f"V{n}" for n in range(1, 9)}


def nets_section(lines, path):
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
        end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        raise ValueError(f"{path}: no NETS section")
    entries = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            current = [match.group(1), [line]]
            entries.append(current)
        elif current is None:
            raise ValueError(f"{path}: unread line in NETS: {line.strip()}")
        else:
            current[1].append(line)
    return start, end, entries


def connections(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def elements(text):
    """Wire and via elements of a net's routing, one string each."""
    if "+ ROUTED" not in text:
        return set()
    routing = text.split("+ ROUTED", 1)[1]
    routing = re.split(r"\s\+ (?!ROUTED)", routing)[0].rstrip().rstrip(";")
    return {" ".join(part.split()) for part in re.split(r"\bNEW\b", routing) if part.strip()}


def element_layers(element):
    tokens = element.split()
    layers = {tokens[0]}
    for token in tokens:
        if token in VIA_CUT:
            layers.add(VIA_CUT[token])
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start_def")
    parser.add_argument("session_def")
    parser.add_argument("edits")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    start_lines = Path(args.start_def).read_text().splitlines(keepends=True)
    session_lines = Path(args.session_def).read_text().splitlines(keepends=True)
    try:
        start_at, end_at, start_entries = nets_section(start_lines, args.start_def)
        unused, unused, session_entries = nets_section(session_lines, args.session_def)
    except ValueError as error:
        print(f"eco2-splice: {error}")
        return 1
    session = {name: "".join(text) for name, text in session_entries}
    start = {name: "".join(text) for name, text in start_entries}

    new_nets = []
    moved = {}
    for line in Path(args.edits).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "net":
            new_nets.append(words[1])
        elif words[0] == "connect":
            moved[(words[1], words[2])] = words[3]
        else:
            print(f"eco2-splice: unread edit: {line}")
            return 1

    # Expected connections: the start's, with each connected pin moved to its new net
    pin_net = {}
    for name, text in start.items():
        for pin in connections(text):
            pin_net[(pin[0].replace("\\", ""), pin[1])] = name
    expected = {name: set() for name in new_nets}
    changed = set(new_nets)
    for (inst, pin), net in moved.items():
        old = pin_net.get((inst, pin))
        if old is not None:
            changed.add(old)
        changed.add(net)
    for name in changed:
        if name not in expected:
            if name not in start:
                print(f"eco2-splice: net {name} is neither in the start DEF nor new")
                return 1
            expected[name] = {(i.replace("\\", ""), p) for i, p in connections(start[name])}
    for (inst, pin), net in moved.items():
        old = pin_net.get((inst, pin))
        if old is not None:
            expected[old].discard((inst, pin))
        expected[net].add((inst, pin))

    faults = 0
    for name in sorted(changed):
        if name not in session:
            print(f"eco2-splice: the session has no net {name}")
            faults += 1
            continue
        got = {(i.replace("\\", ""), p) for i, p in connections(session[name])}
        if got != expected[name]:
            print(f"eco2-splice: net {name} connects {sorted(got ^ expected[name])} against the edit list")
            faults += 1
        if "+ ROUTED" not in session[name]:
            print(f"eco2-splice: net {name} has no wire in the session")
            faults += 1
    if faults:
        return 1

    # Splice
    body = []
    for name, text in start_entries:
        body.append(session[name] if name in changed else "".join(text))
    for name in sorted(new_nets):
        body.append(session[name])
    header = f"NETS {len(start_entries) + len(new_nets)} ;\n"
    output = start_lines[:start_at] + [header] + body + start_lines[end_at:]
    Path(args.output).write_text("".join(output))

    # Layers that changed
    removed_layers = set()
    added_layers = set()
    counts = {"removed": 0, "added": 0}
    for name in sorted(changed):
        before = elements(start.get(name, ""))
        after = elements(session[name])
        for element in before - after:
            removed_layers |= element_layers(element)
            counts["removed"] += 1
        for element in after - before:
            added_layers |= element_layers(element)
            counts["added"] += 1
    order = lambda layer: (int(layer[1:]), layer[0] == "M")  # noqa: E731
    print(f"ECO2 changed_nets {len(changed)} new_nets {len(new_nets)}")
    print(f"ECO2 wire_elements removed {counts['removed']} added {counts['added']}")
    print(f"ECO2 layers_removed {' '.join(sorted(removed_layers, key=order)) or 'none'}")
    print(f"ECO2 layers_added {' '.join(sorted(added_layers, key=order)) or 'none'}")
    print(f"ECO2 layers_changed {' '.join(sorted(removed_layers | added_layers, key=order)) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
