#!/usr/bin/env python3
# Abstract with one pin moved by a track

import os
import re
import sys
from pathlib import Path

PIN = "sch_valid"

if len(sys.argv) not in (3, 4):
    sys.exit("usage: abstract_pin_moved.py LEF OUTPUT_LEF [PIN]")
source = Path(sys.argv[1])
output = Path(sys.argv[2])
pin = sys.argv[3] if len(sys.argv) == 4 else PIN
tech = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef/asap7_tech_1x_201209.lef"

# Find the pin's block and layer
text = source.read_text()
block = re.compile(r"^  PIN " + re.escape(pin) + r"\n.*?^  END " + re.escape(pin) + r"\n", re.M | re.S)
found = block.findall(text)
if len(found) != 1:
    sys.exit(f"abstract_pin_moved: found {len(found)} blocks of pin {pin} in {source}")
layers = set(re.findall(r"^\s+LAYER (\S+) ;", found[0], re.M))
if len(layers) != 1:
    sys.exit(f"abstract_pin_moved: pin {pin} is on layers {sorted(layers)}, not on one")
layer = layers.pop()

# Read the layer's direction and pitch from the kit
rules = re.search(r"^LAYER " + re.escape(layer) + r"\n(.*?)^END " + re.escape(layer) + r"\n",
                  tech.read_text(), re.M | re.S)
if not rules:
    sys.exit(f"abstract_pin_moved: no layer {layer} in {tech}")
direction = re.search(r"^\s*DIRECTION (\w+) ;", rules.group(1), re.M)
pitch = re.search(r"^\s*PITCH ([0-9.]+)(?: ([0-9.]+))? ;", rules.group(1), re.M)
if not direction or not pitch:
    sys.exit(f"abstract_pin_moved: no direction or pitch for {layer} in {tech}")
horizontal = direction.group(1) == "HORIZONTAL"
step = float(pitch.group(2) if horizontal and pitch.group(2) else pitch.group(1))

# Move every rectangle of the pin across its tracks by one pitch
def move(match):
    values = [float(value) for value in match.group(2).split()]
    if horizontal:
        values[1] += step
        values[3] += step
    else:
        values[0] += step
        values[2] += step
    return match.group(1) + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in values) + " ;"


moved, count = re.subn(r"^(\s+RECT\s+)([-0-9. ]+?) ;", move, found[0], flags=re.M)
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(text.replace(found[0], moved))
print(f"abstract_pin_moved: {output} with pin {pin} moved by one {layer} track ({step} um "
      f"{'up' if horizontal else 'right'}) in {count} rectangles, from {source}")
