#!/usr/bin/env python3
"""Splice of ECO 2's routed nets into sched's DEF"""

import argparse
import collections
import os
import re
import sys


def sections(path):
    """Return the lines of a DEF and the span of each section."""
    with open(path) as handle:
        lines = handle.readlines()
    spans = {}
    start = None
    for number, line in enumerate(lines):
        match = re.match(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;", line)
        if match:
            start = (match.group(1), number)
        elif start and line.startswith("END " + start[0]):
            spans[start[0]] = (start[1], number)
            start = None
    for name in ("VIAS", "COMPONENTS", "NETS"):
        if name not in spans:
            sys.exit(f"eco_2_splice: FAIL: no {name} section in {path}")
    return lines, spans


def entries(lines, span):
    """Split a section into its entries by name, in order."""
    found = collections.OrderedDict()
    name = None
    for line in lines[span[0] + 1:span[1]]:
        match = re.match(r"^\s*- (\S+)", line)
        if match and name is None:
            name = match.group(1)
            found[name] = []
        if name is None:
            continue
        found[name].append(line)
        if line.rstrip().endswith(";"):
            name = None
    return found


def shapes(entry):
    """Count an entry's wires, vias and patches by layer or via."""
    counts = collections.Counter()
    text = " ".join(line.strip() for line in entry)
    for statement in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER | NEW ", text)[1:]:
        statement = re.split(r" \+ | ;", statement)[0].split()
        layer = statement[0]
        points = statement.count("(")
        rest = statement[1:]
        if "RECT" in rest:
            counts[layer] += 1
            continue
        if points >= 2:
            counts[layer] += points - 1
        words = [word for word in rest if re.match(r"^[A-Za-z]", word) and word not in ("MASK",)]
        for via in words:
            counts["via " + via] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def", help="DEF that the route started from")
    parser.add_argument("routed_def", help="DEF of the routing session")
    parser.add_argument("release_def", help="DEF of the release")
    parser.add_argument("touched", help="list of touched nets")
    parser.add_argument("output", help="spliced DEF")
    parser.add_argument("report", help="table of the change")
    parser.add_argument("--released", help="held nets released after a violation, with the router's line")
    parser.add_argument("--batch", help="nets routed in this route, if not the touched ones")
    args = parser.parse_args()

    with open(args.touched) as handle:
        touched = [name for name in handle.read().split() if name]
    released = {}
    if args.released and os.path.exists(args.released):
        with open(args.released) as handle:
            for line in handle:
                if line.strip():
                    name, _, reason = line.strip().partition(" ")
                    released[name] = reason
    print(f"eco_2_splice: {len(touched)} touched nets, {len(released)} released after a violation")
    routed = touched
    if args.batch:
        with open(args.batch) as handle:
            routed = [line.split()[0] for line in handle if line.strip()]

    # Take the touched nets' routing and the via definitions from the routing session
    open_lines, open_spans = sections(args.base_def)
    routed_lines, routed_spans = sections(args.routed_def)
    open_nets = entries(open_lines, open_spans["NETS"])
    routed_nets = entries(routed_lines, routed_spans["NETS"])
    open_vias = entries(open_lines, open_spans["VIAS"])
    routed_vias = entries(routed_lines, routed_spans["VIAS"])
    for name, entry in open_vias.items():
        if routed_vias.get(name) != entry:
            sys.exit(f"eco_2_splice: FAIL: via {name} differs in the routing session")
    missing = [name for name in routed if name not in routed_nets or name not in open_nets]
    if missing:
        sys.exit(f"eco_2_splice: FAIL: touched nets not in both DEFs: {' '.join(missing[:10])}")
    unrouted = [name for name in routed
                if len(re.findall(r"\( \S+ \S+ \)", "".join(routed_nets[name]))) > 1
                and "ROUTED" not in "".join(routed_nets[name])]
    if unrouted:
        sys.exit(f"eco_2_splice: FAIL: touched nets left unrouted: {' '.join(unrouted[:10])}")
    for name in routed:
        open_nets[name] = routed_nets[name]

    # Write the spliced DEF
    output = []
    output += open_lines[:open_spans["VIAS"][0]]
    output.append(f"VIAS {len(routed_vias)} ;\n")
    for entry in routed_vias.values():
        output += entry
    output += open_lines[open_spans["VIAS"][1]:open_spans["NETS"][0]]
    output.append(f"NETS {len(open_nets)} ;\n")
    for entry in open_nets.values():
        output += entry
    output += open_lines[open_spans["NETS"][1]:]
    with open(args.output, "w") as handle:
        handle.writelines(output)
    print(f"eco_2_splice: wrote {args.output}, {len(routed)} nets from the route, {len(routed_vias) - len(open_vias)} new vias")

    # Compare the cells and nets with the release
    release_lines, release_spans = sections(args.release_def)
    release_cells = entries(release_lines, release_spans["COMPONENTS"])
    release_nets = entries(release_lines, release_spans["NETS"])
    new_lines, new_spans = sections(args.output)
    new_cells = entries(new_lines, new_spans["COMPONENTS"])
    new_nets = entries(new_lines, new_spans["NETS"])
    cell_changes = sorted(set(release_cells) ^ set(new_cells))
    cell_changes += [name for name in release_cells if name in new_cells and release_cells[name] != new_cells[name]]
    rerouted = {}
    layers = collections.Counter()
    for name in sorted(set(release_nets) | set(new_nets)):
        was = release_nets.get(name, [])
        now = new_nets.get(name, [])
        if was == now:
            continue
        rerouted[name] = "touched" if name in touched else "released" if name in released else "changed"
        before = shapes(was)
        after = shapes(now)
        for key in set(before) | set(after):
            layers[(key, "before")] += before[key]
            layers[(key, "after")] += after[key]

    with open(args.report, "w") as handle:
        handle.write("Cells of ECO 2 against the release (written by eco/eco_2_splice.py)\n\n")
        handle.write(f"cells changed, added or removed: {len(cell_changes)}\n")
        for name in cell_changes[:20]:
            handle.write(f"  {name}\n")
        handle.write(f"\nNets whose connections or wires changed: {len(rerouted)}\n")
        handle.write(f"{'layer or via':<40} {'before':>8} {'after':>8}\n")
        for key in sorted({key for key, _ in layers}):
            handle.write(f"{key:<40} {layers[(key, 'before')]:>8} {layers[(key, 'after')]:>8}\n")
        for name, why in rerouted.items():
            handle.write(f"  {name}: {why}\n")
        handle.write(f"\nHeld nets released after a violation: {len(released)}\n")
        for name, reason in released.items():
            handle.write(f"  {name}: {reason}\n")
    print(f"eco_2_splice: {len(cell_changes)} cells changed, {len(rerouted)} nets changed")
    if cell_changes:
        sys.exit("eco_2_splice: FAIL: the ECO changed cells")
    outside = [name for name, why in rerouted.items() if why == "changed"]
    if outside:
        sys.exit(f"eco_2_splice: FAIL: untouched nets changed: {' '.join(outside[:10])}")


if __name__ == "__main__":
    main()
