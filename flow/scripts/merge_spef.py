#!/usr/bin/env python3
"""Replace the nets of one SPEF with those of another."""

import argparse
import sys


def read_nets(path):
    """Split a SPEF into its header and its *D_NET sections, by net name."""
    header = []
    nets = {}
    order = []
    current = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET "):
                current = line.split()[1]
                if current in nets:
                    sys.exit(f"merge_spef: {path} holds {current} twice")
                nets[current] = [line]
                order.append(current)
            elif current is None:
                header.append(line)
            else:
                nets[current].append(line)
                if line.startswith("*END"):
                    current = None
    if current is not None:
        sys.exit(f"merge_spef: {path} ends inside the section of {current}")
    if not order:
        sys.exit(f"merge_spef: {path} holds no *D_NET section")
    return header, nets, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="SPEF that gives every other net")
    parser.add_argument("replacement", help="SPEF whose nets take the place of the base's")
    parser.add_argument("out")
    args = parser.parse_args()

    header, nets, order = read_nets(args.base)
    _, replacements, _ = read_nets(args.replacement)

    # Keep only replacements of nets that the base holds
    missing = [name for name in replacements if name not in nets]
    if missing:
        sys.exit(f"merge_spef: {len(missing)} nets of {args.replacement} are not in {args.base}, "
                 f"such as {missing[0]}")
    with open(args.out, "w") as out:
        out.writelines(header)
        for name in order:
            out.writelines(replacements.get(name, nets[name]))
    print(f"merge_spef: {len(replacements)} of {len(order)} nets from {args.replacement}")


if __name__ == "__main__":
    main()
