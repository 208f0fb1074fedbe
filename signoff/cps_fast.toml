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

# Own checks of make signoff, each on a copy of the build with one fault
# planted in the faster grade's files
[[fault]]
name = "scan_chain_swapped"
build = "python3 tests/faults/netlist_fault.py scan build/fast/export/6_final.v"
command = "make scan-check NETLIST=build/fast/export/6_final.v"
says = "scan: FAIL chain"
release = true
needs = ["build/fast/export/6_final.v"]

[[fault]]
name = "flop_without_reset"
build = "python3 tests/faults/netlist_fault.py reset build/fast/export/6_final.v"
command = "make reset-check NETLIST=build/fast/export/6_final.v"
says = "reset: FAIL edge"
release = true
needs = ["build/fast/export/6_final.v"]

[[fault]]
name = "pin_out_of_order"
build = "python3 tests/faults/def_fault.py swap-pins build/fast/export/6_final.def"
command = "make fast-fpcheck-run"
says = "is out of order on the south edge"
release = true
needs = ["build/fast/export/6_final.def", "build/fast/results/asap7/cps/base/6_final.odb"]

[[fault]]
name = "slvt_excess"
build = "make -f tests/faults/faults.mk fault-slvt FLOW_DIR=build/fast FLOW_CONFIG=flow/config_fast.mk"
command = "make fast-slvt-run"
says = "slvt: FAIL"
release = true
needs = ["build/fast/results/asap7/cps/base/6_final.odb"]

[[fault]]
name = "port_flop_off_tree"
build = "make -f tests/faults/faults.mk fault-skew FLOW_DIR=build/fast FLOW_CONFIG=flow/config_fast.mk"
command = "make fast-skew SKEW_STAGE=6_final"
says = "skew: FAIL responses"
release = true
needs = ["build/fast/results/asap7/cps/base/6_final.odb"]

[[fault]]
name = "pin_moved"
build = "python3 tests/faults/def_fault.py move-pin build/fast/export/6_final.def"
command = "make frozen-check-fast FROZEN_DEF=build/fast/export/6_final.def"
says = "frozen-check: pin"
release = true
needs = ["build/flow/export/6_final.def", "build/fast/export/6_final.def"]

[[fault]]
name = "supply_strap_moved"
build = "python3 tests/faults/def_fault.py move-strap build/fast/export/6_final.def"
command = "make frozen-check-fast FROZEN_DEF=build/fast/export/6_final.def"
says = "wire on M9"
release = true
needs = ["build/flow/export/6_final.def", "build/fast/export/6_final.def"]

[[fault]]
name = "spare_removed"
build = "python3 tests/faults/def_fault.py remove-spare build/fast/export/6_final.def"
command = "make fast-fpcheck-run"
says = "of cluster spare_engine_07 is missing"
release = true
needs = ["build/fast/export/6_final.def", "build/fast/results/asap7/cps/base/6_final.odb"]

[[fault]]
name = "spare_input_floating"
build = "python3 tests/faults/def_fault.py float-spare-input build/fast/export/6_final.def"
command = "make fast-fpcheck-run"
says = "spare_engine_07_nand2_2 input B floats"
release = true
needs = ["build/fast/export/6_final.def", "build/fast/results/asap7/cps/base/6_final.odb"]

[[fault]]
name = "spare_not_dont_touch"
build = "make -f tests/faults/faults.mk fault-spare-touch FLOW_DIR=build/fast FLOW_CONFIG=flow/config_fast.mk"
command = "make fast-fpcheck-run"
says = "is not dont_touch"
release = true
needs = ["build/fast/export/6_final.def", "build/fast/results/asap7/cps/base/6_final.odb"]
