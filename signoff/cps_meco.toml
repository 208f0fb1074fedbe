# Alliston-CPS faster grade with drop counters cleared on read, as a metal-only change

include = "signoff/cps_meco.limits.toml"
design = "build/meco/src/design.json"

# The timing audits of a whole run need three times the default time-out,
# as for the frozen design
patience = 3

# The faster grade's flow folder, which holds the change as its variant meco
[vars]
flow = "build/fast"

[files]
synth = "build/meco/synth/cps_top.v"
def = "$flow/meco_export/6_final.def"
gds = "$flow/results/asap7/cps/meco/6_final.gds"

# Metal and vias only: the recorded faster grade's cells stay as they are,
# fill included (make meco-patch stops unless its base equals the record in
# views/cps_fast/base_layers.txt). Supply straps on M8 and M9 and the signal
# pins are held to L6's by the project's own check.
[frozen]
start = "$flow/export/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]

# Kit macros: line data, check bits, window contexts, credit banks
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Functional mode at 800 ps: scan muxes and clock gates' test pins held off
[[mode]]
name = "func"
sdc = ["constraints/cps_fast_func.sdc"]

# Scan shift at 100 MHz: scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/cps_shift.sdc"]

# Scan flops are swapped in and stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL only declares the scan ports"

# The header's reserved bits are ignored by the specification
[[allow]]
what = "unread_input"
names = ["ing0_hdr[28]", "ing0_hdr[29]", "ing0_hdr[30]", "ing0_hdr[31]", "ing0_hdr[32]", "ing0_hdr[33]", "ing0_hdr[34]", "ing0_hdr[35]", "ing0_hdr[36]", "ing0_hdr[37]", "ing0_hdr[38]", "ing0_hdr[39]", "ing0_hdr[40]", "ing0_hdr[41]", "ing0_hdr[42]", "ing0_hdr[43]", "ing0_hdr[44]", "ing0_hdr[45]", "ing0_hdr[46]", "ing0_hdr[47]", "ing1_hdr[28]", "ing1_hdr[29]", "ing1_hdr[30]", "ing1_hdr[31]", "ing1_hdr[32]", "ing1_hdr[33]", "ing1_hdr[34]", "ing1_hdr[35]", "ing1_hdr[36]", "ing1_hdr[37]", "ing1_hdr[38]", "ing1_hdr[39]", "ing1_hdr[40]", "ing1_hdr[41]", "ing1_hdr[42]", "ing1_hdr[43]", "ing1_hdr[44]", "ing1_hdr[45]", "ing1_hdr[46]", "ing1_hdr[47]"]
reason = "header bits 47 to 28 are reserved and ignored, as the interface specification states"

# Delivered views, copied to views/cps_meco by make views; the sign-off
# target builds them afresh with make handoff-meco before the run
[[rebuilt]]
committed = "views/cps_meco/*.lef"
built = "$flow/handoff_meco/*.lef"

[[rebuilt]]
committed = "views/cps_meco/*.lib"
built = "$flow/handoff_meco/*.lib"

[[rebuilt]]
committed = "views/cps_meco/*.sdc"
built = "$flow/handoff_meco/*.sdc"

[[rebuilt]]
committed = "views/cps_meco/*.pins"
built = "$flow/handoff_meco/*.pins"

# A metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

