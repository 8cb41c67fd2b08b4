include = "signoff/sched.limits.toml"
design = "$design"
patience = 4

[vars]
design = "eco/eco_2.json"
odb = "build/eco_2/final/6_final.odb"
gds = "build/eco_2/final/6_final.gds"

# Netlist of the patched RTL, so equivalence sees the change
[files]
synth = "build/eco_2/synth/1_synth.v"
odb = "$odb"
gds = "$gds"

# Own models with the LEF's pins
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# Scan ports, idle in function
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Tester timing in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[power]
mode = "func"
# Feed points of the 16 um bump pads on the M9 straps, 50 um apart on each rail
# The two rails' grids form a checkerboard centred on the die, VSS in the
# south-west corner.
# Written by scripts/bump_sources.tcl from the power grid database.
sources.VDD = [["M9", 47.040, 31.720], ["M9", 47.040, 35.720], ["M9", 47.040, 39.720], ["M9", 47.040, 43.720], ["M9", 47.040, 47.720], ["M9", 40.040, 31.720], ["M9", 40.040, 35.720], ["M9", 40.040, 39.720], ["M9", 40.040, 43.720], ["M9", 40.040, 47.720], ["M9", 33.040, 31.720], ["M9", 33.040, 35.720], ["M9", 33.040, 39.720], ["M9", 33.040, 43.720], ["M9", 33.040, 47.720], ["M9", 47.040, 81.720], ["M9", 47.040, 85.720], ["M9", 47.040, 89.720], ["M9", 47.040, 93.720], ["M9", 47.040, 97.720], ["M9", 40.040, 81.720], ["M9", 40.040, 85.720], ["M9", 40.040, 89.720], ["M9", 40.040, 93.720], ["M9", 40.040, 97.720], ["M9", 33.040, 81.720], ["M9", 33.040, 85.720], ["M9", 33.040, 89.720], ["M9", 33.040, 93.720], ["M9", 33.040, 97.720], ["M9", 47.040, 131.720], ["M9", 47.040, 135.720], ["M9", 47.040, 139.720], ["M9", 47.040, 143.720], ["M9", 47.040, 147.720], ["M9", 40.040, 131.720], ["M9", 40.040, 135.720], ["M9", 40.040, 139.720], ["M9", 40.040, 143.720], ["M9", 40.040, 147.720], ["M9", 33.040, 131.720], ["M9", 33.040, 135.720], ["M9", 33.040, 139.720], ["M9", 33.040, 143.720], ["M9", 33.040, 147.720], ["M9", 96.040, 31.720], ["M9", 96.040, 35.720], ["M9", 96.040, 39.720], ["M9", 96.040, 43.720], ["M9", 96.040, 47.720], ["M9", 89.040, 31.720], ["M9", 89.040, 35.720], ["M9", 89.040, 39.720], ["M9", 89.040, 43.720], ["M9", 89.040, 47.720], ["M9", 82.040, 31.720], ["M9", 82.040, 35.720], ["M9", 82.040, 39.720], ["M9", 82.040, 43.720], ["M9", 82.040, 47.720], ["M9", 96.040, 81.720], ["M9", 96.040, 85.720], ["M9", 96.040, 89.720], ["M9", 96.040, 93.720], ["M9", 96.040, 97.720], ["M9", 89.040, 81.720], ["M9", 89.040, 85.720], ["M9", 89.040, 89.720], ["M9", 89.040, 93.720], ["M9", 89.040, 97.720], ["M9", 82.040, 81.720], ["M9", 82.040, 85.720], ["M9", 82.040, 89.720], ["M9", 82.040, 93.720], ["M9", 82.040, 97.720], ["M9", 96.040, 131.720], ["M9", 96.040, 135.720], ["M9", 96.040, 139.720], ["M9", 96.040, 143.720], ["M9", 96.040, 147.720], ["M9", 89.040, 131.720], ["M9", 89.040, 135.720], ["M9", 89.040, 139.720], ["M9", 89.040, 143.720], ["M9", 89.040, 147.720], ["M9", 82.040, 131.720], ["M9", 82.040, 135.720], ["M9", 82.040, 139.720], ["M9", 82.040, 143.720], ["M9", 82.040, 147.720], ["M9", 145.040, 81.720], ["M9", 145.040, 85.720], ["M9", 145.040, 89.720], ["M9", 145.040, 93.720], ["M9", 145.040, 97.720], ["M9", 138.040, 81.720], ["M9", 138.040, 85.720], ["M9", 138.040, 89.720], ["M9", 138.040, 93.720], ["M9", 138.040, 97.720], ["M9", 145.040, 131.720], ["M9", 145.040, 135.720], ["M9", 145.040, 139.720], ["M9", 145.040, 143.720], ["M9", 145.040, 147.720], ["M9", 138.040, 131.720], ["M9", 138.040, 135.720], ["M9", 138.040, 139.720], ["M9", 138.040, 143.720], ["M9", 138.040, 147.720], ["M9", 194.040, 81.720], ["M9", 194.040, 85.720], ["M9", 194.040, 89.720], ["M9", 194.040, 93.720], ["M9", 194.040, 97.720], ["M9", 187.040, 81.720], ["M9", 187.040, 85.720], ["M9", 187.040, 89.720], ["M9", 187.040, 93.720], ["M9", 187.040, 97.720], ["M9", 194.040, 131.720], ["M9", 194.040, 135.720], ["M9", 194.040, 139.720], ["M9", 194.040, 143.720], ["M9", 194.040, 147.720], ["M9", 187.040, 131.720], ["M9", 187.040, 135.720], ["M9", 187.040, 139.720], ["M9", 187.040, 143.720], ["M9", 187.040, 147.720]]
sources.VSS = [["M9", 22.540, 6.720], ["M9", 22.540, 10.720], ["M9", 22.540, 14.720], ["M9", 22.540, 18.720], ["M9", 22.540, 22.720], ["M9", 15.540, 6.720], ["M9", 15.540, 10.720], ["M9", 15.540, 14.720], ["M9", 15.540, 18.720], ["M9", 15.540, 22.720], ["M9", 8.540, 6.720], ["M9", 8.540, 10.720], ["M9", 8.540, 14.720], ["M9", 8.540, 18.720], ["M9", 8.540, 22.720], ["M9", 22.540, 56.720], ["M9", 22.540, 60.720], ["M9", 22.540, 64.720], ["M9", 22.540, 68.720], ["M9", 22.540, 72.720], ["M9", 15.540, 56.720], ["M9", 15.540, 60.720], ["M9", 15.540, 64.720], ["M9", 15.540, 68.720], ["M9", 15.540, 72.720], ["M9", 8.540, 56.720], ["M9", 8.540, 60.720], ["M9", 8.540, 64.720], ["M9", 8.540, 68.720], ["M9", 8.540, 72.720], ["M9", 22.540, 106.720], ["M9", 22.540, 110.720], ["M9", 22.540, 114.720], ["M9", 22.540, 118.720], ["M9", 22.540, 122.720], ["M9", 15.540, 106.720], ["M9", 15.540, 110.720], ["M9", 15.540, 114.720], ["M9", 15.540, 118.720], ["M9", 15.540, 122.720], ["M9", 8.540, 106.720], ["M9", 8.540, 110.720], ["M9", 8.540, 114.720], ["M9", 8.540, 118.720], ["M9", 8.540, 122.720], ["M9", 71.540, 6.720], ["M9", 71.540, 10.720], ["M9", 71.540, 14.720], ["M9", 71.540, 18.720], ["M9", 71.540, 22.720], ["M9", 64.540, 6.720], ["M9", 64.540, 10.720], ["M9", 64.540, 14.720], ["M9", 64.540, 18.720], ["M9", 64.540, 22.720], ["M9", 57.540, 6.720], ["M9", 57.540, 10.720], ["M9", 57.540, 14.720], ["M9", 57.540, 18.720], ["M9", 57.540, 22.720], ["M9", 71.540, 56.720], ["M9", 71.540, 60.720], ["M9", 71.540, 64.720], ["M9", 71.540, 68.720], ["M9", 71.540, 72.720], ["M9", 64.540, 56.720], ["M9", 64.540, 60.720], ["M9", 64.540, 64.720], ["M9", 64.540, 68.720], ["M9", 64.540, 72.720], ["M9", 57.540, 56.720], ["M9", 57.540, 60.720], ["M9", 57.540, 64.720], ["M9", 57.540, 68.720], ["M9", 57.540, 72.720], ["M9", 71.540, 106.720], ["M9", 71.540, 110.720], ["M9", 71.540, 114.720], ["M9", 71.540, 118.720], ["M9", 71.540, 122.720], ["M9", 64.540, 106.720], ["M9", 64.540, 110.720], ["M9", 64.540, 114.720], ["M9", 64.540, 118.720], ["M9", 64.540, 122.720], ["M9", 57.540, 106.720], ["M9", 57.540, 110.720], ["M9", 57.540, 114.720], ["M9", 57.540, 118.720], ["M9", 57.540, 122.720], ["M9", 120.540, 6.720], ["M9", 120.540, 10.720], ["M9", 120.540, 14.720], ["M9", 120.540, 18.720], ["M9", 120.540, 22.720], ["M9", 113.540, 6.720], ["M9", 113.540, 10.720], ["M9", 113.540, 14.720], ["M9", 113.540, 18.720], ["M9", 113.540, 22.720], ["M9", 106.540, 6.720], ["M9", 106.540, 10.720], ["M9", 106.540, 14.720], ["M9", 106.540, 18.720], ["M9", 106.540, 22.720], ["M9", 120.540, 56.720], ["M9", 120.540, 60.720], ["M9", 120.540, 64.720], ["M9", 120.540, 68.720], ["M9", 120.540, 72.720], ["M9", 113.540, 56.720], ["M9", 113.540, 60.720], ["M9", 113.540, 64.720], ["M9", 113.540, 68.720], ["M9", 113.540, 72.720], ["M9", 106.540, 56.720], ["M9", 106.540, 60.720], ["M9", 106.540, 64.720], ["M9", 106.540, 68.720], ["M9", 106.540, 72.720], ["M9", 120.540, 106.720], ["M9", 120.540, 110.720], ["M9", 120.540, 114.720], ["M9", 120.540, 118.720], ["M9", 120.540, 122.720], ["M9", 113.540, 106.720], ["M9", 113.540, 110.720], ["M9", 113.540, 114.720], ["M9", 113.540, 118.720], ["M9", 113.540, 122.720], ["M9", 106.540, 106.720], ["M9", 106.540, 110.720], ["M9", 106.540, 114.720], ["M9", 106.540, 118.720], ["M9", 106.540, 122.720], ["M9", 169.540, 106.720], ["M9", 169.540, 110.720], ["M9", 169.540, 114.720], ["M9", 169.540, 118.720], ["M9", 169.540, 122.720], ["M9", 162.540, 106.720], ["M9", 162.540, 110.720], ["M9", 162.540, 114.720], ["M9", 162.540, 118.720], ["M9", 162.540, 122.720], ["M9", 218.540, 106.720], ["M9", 218.540, 110.720], ["M9", 218.540, 114.720], ["M9", 218.540, 118.720], ["M9", 218.540, 122.720], ["M9", 211.540, 106.720], ["M9", 211.540, 110.720], ["M9", 211.540, 114.720], ["M9", 211.540, 118.720], ["M9", 211.540, 122.720]]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added in placement"

# Ignored report bits
[[allow]]
what = "unread_input"
names = ["dem_data[22]", "dem_data[23]", "dem_data[30]", "dem_data[31]",
         "dem_data[54]", "dem_data[55]", "dem_data[62]", "dem_data[63]",
         "dem_data[86]", "dem_data[87]", "dem_data[94]", "dem_data[95]",
         "dem_data[118]", "dem_data[119]", "dem_data[126]", "dem_data[127]"]
reason = "bits 23:22 and 31:30 of each lane's report are ignored by the report format"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous pin resets, each into its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.u_sync.q"]
modes = ["func"]
reason = "the synchronized core reset enters the ring domain through its own two-stage synchronizer"

# Configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.req", "u_cfg_cdc.ack", "u_status_cdc.req", "u_status_cdc.ack"]
reason = "request and acknowledge levels of the four-phase handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_config"]
to = ["u_cfg_cdc.core_config"]
reason = "held in the ring domain while the request is high, and loaded in the core domain on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.held_status"]
to = ["u_status_cdc.ring_status"]
reason = "held in the core domain while the request is high, and loaded in the ring domain on the synchronized request"

# Resets under scan
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls the resets"

# Metal-only change on the spare cells of ECO 1's database
[frozen]
start = "build/eco_1/final/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
# The ECO's nets run on M2 to M7, and reach the cells' M1 pins through V1,
# whose M1 enclosures count as M1 shapes, so M1 to M7 and V1 to V6 change
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_20_flop"]
reason = "the change is wired on spare cells placed in release 1.2, and its nets are routed on M2 to M7 with vias down to the cells' M1 pins, so cells, pins and the power straps on M8 and M9 stay as they were. The one spare flop that the change uses joins a leaf net of the clock tree, whose buffers and places stay as they were"

# Spare cells only
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change touches 47 nets: 22 new gate and flop outputs, 13 nets that gain
# or lose loads (the store's read strobe and its inverse, cut, the inverted
# boundary, the synchronized reset, the four lanes' ready, the net in front of
# dem_ready[3]'s port buffer, a clock leaf, a scan enable and a scan input),
# and 12 spare tie nets. Held nets that a violation involves are routed again
# too (2 on the trial), so the ceiling allows 10% over the 47.
[[goal]]
figure = "nets_rerouted"
max = 52
