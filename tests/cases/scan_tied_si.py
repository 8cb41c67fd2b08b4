#!/usr/bin/env python3
# Netlist with one scan input tied low

import re
import subprocess
import sys
from pathlib import Path

CHAIN = 3
STAGE = 700

if len(sys.argv) != 3:
    sys.exit("usage: scan_tied_si.py NETLIST|DATABASE OUTPUT")
source = Path(sys.argv[1])
output = Path(sys.argv[2])

# Write the netlist first when given a database
if source.suffix == ".odb":
    script = output.with_suffix(".tcl")
    script.write_text(f"read_db {{{source}}}\nwrite_verilog {{{output}}}\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)], check=True,
                   stdout=subprocess.DEVNULL)
    source = output
text = source.read_text()

# Map each scan input net to its flop, and each flop to its QN net
flops = {}
for match in re.finditer(r"^\s*SDFHx\d_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
    name, pins = match.group(1), match.group(2)
    connections = dict(re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)", pins))
    flops[name] = (connections.get("SI", "").strip(), connections.get("QN", "").strip(), match.span(2))
by_input = {scan_in: name for name, (scan_in, _, _) in flops.items()}

# Walk down the chain from its first flop while each QN drives the next SI directly
name = by_input.get(f"scan_in_buffered_{CHAIN}")
if name is None:
    sys.exit(f"scan_tied_si: no flop takes scan_in_buffered_{CHAIN}")
stage = 1
while stage < STAGE:
    following = by_input.get(flops[name][1])
    if following is None:
        break
    name = following
    stage += 1

# Tie that flop's scan input
scan_in, _, (start, end) = flops[name]
pins = text[start:end]
tied = re.sub(r"\.SI\(\s*" + re.escape(scan_in) + r"\s*\)", ".SI(1'b0)", pins, count=1)
if tied == pins:
    sys.exit(f"scan_tied_si: cannot find the SI pin of {name}")
output.write_text(text[:start] + tied + text[end:])
print(f"scan_tied_si: tied the SI pin of flop {stage} of chain {CHAIN} low ({name}, was {scan_in})")
