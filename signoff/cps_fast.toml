# Alliston-CPS faster grade, the current function at 1.25 GHz

include = "signoff/cps_fast.limits.toml"
design = "build/fast/src/design.json"

# The timing audits of a whole run need three times the default time-out,
# as for the frozen design
patience = 3

# The faster grade's flow folder; a trial layout elsewhere is signed off with
# -D flow=FOLDER
[vars]
flow = "build/fast"

[files]
synth = "$flow/synth/cps_top.v"
def = "$flow/export/6_final.def"
gds = "$flow/results/asap7/cps/base/6_final.gds"

# A drop-in replacement for layout L6: its outline, pins and pin order. Macros
# may move; the supply straps on M8 and M9, the block's supply pins, are held
# to L6's by the project's own check.
[frozen]
start = "build/flow/export/6_final.def"
keep = ["pins", "pin_order", "outline"]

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

# Delivered views, copied to views/cps_fast by make views; the sign-off
# target builds them afresh with make handoff-fast before the run
[[rebuilt]]
committed = "views/cps_fast/*.lef"
built = "$flow/handoff/*.lef"

[[rebuilt]]
committed = "views/cps_fast/*.lib"
built = "$flow/handoff/*.lib"

[[rebuilt]]
committed = "views/cps_fast/*.sdc"
built = "$flow/handoff/*.sdc"

[[rebuilt]]
committed = "views/cps_fast/*.pins"
built = "$flow/handoff/*.pins"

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
