# Alliston-CPS after the late change, as an ECO on the closed layout database

include = "signoff/cps_eco.limits.toml"
design = "build/eco/src/design.json"

# The timing audits of a whole run need three times the default time-out,
# as for the frozen design
patience = 3

# The ECO's results beside the frozen flow's; a trial layout elsewhere is
# signed off with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "build/eco/synth/cps_top.v"
def = "$flow/eco_export/6_final.def"
gds = "$flow/results/asap7/cps/eco/6_final.gds"

# The ECO starts from the frozen layout. Its fillers are taken out for room
# and put back, and the netlist update removes the 187 frozen cells that the
# patched netlist no longer uses, so start cells' placement can't be kept;
# the project's own check compares every macro and pin with the start.
[frozen]
start = "$flow/export/6_final.def"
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

# Functional mode: scan muxes and clock gates' test pins held off
[[mode]]
name = "func"
sdc = ["constraints/cps_func.sdc"]

# Scan shift at 100 MHz: scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/cps_shift.sdc"]

# Credit bank power for IR analysis. Only a macro of the layout may be named:
# with CREDIT_BANKS = 8 the banks are fakeregfile_32x46 at 1.2 mW.
[power]
macro_mw.fakeregfile_64x64 = 2.0

# Delivered views, copied to views/cps_eco by make views; the sign-off targets
# build them afresh with make handoff before the run
[[rebuilt]]
committed = "views/cps_eco/*.lef"
built = "$flow/handoff_eco/*.lef"

[[rebuilt]]
committed = "views/cps_eco/*.lib"
built = "$flow/handoff_eco/*.lib"

[[rebuilt]]
committed = "views/cps_eco/*.sdc"
built = "$flow/handoff_eco/*.sdc"

[[rebuilt]]
committed = "views/cps_eco/*.pins"
built = "$flow/handoff_eco/*.pins"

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

# The ECO's own targets. Every start cell is locked while the change goes in,
# so only a cell that repair resizes may shift to a legal site.
[[goal]]
figure = "cells_moved"
max = 10

# The patched synthesis adds about 650 cells and 72 flops; with the repair of
# the new paths and of frozen paths whose loads grew, the change stays under
# 3% of the frozen layout's 96,705 cells.
[[goal]]
figure = "cells_added"
max = 2900

# Frozen cells that the patched netlist no longer uses, and repair cells that
# the new repair takes out, at most a third of what is added
[[goal]]
figure = "cells_removed"
max = 950

# The routed nets touched by the change, at most 8% of the 100,000 signal
# nets, so that the frozen routing stays in place
[[goal]]
figure = "nets_rerouted"
max = 8000

# Own checks of make signoff, each on a copy of the build with one fault
# planted in the ECO's files
[[fault]]
name = "scan_chain_swapped"
build = "python3 tests/faults/netlist_fault.py scan build/flow/eco_export/6_final.v"
command = "make scan-check NETLIST=build/flow/eco_export/6_final.v"
says = "scan: FAIL chain"
release = true
needs = ["build/flow/eco_export/6_final.v"]

[[fault]]
name = "flop_without_reset"
build = "python3 tests/faults/netlist_fault.py reset build/flow/eco_export/6_final.v"
command = "make reset-check NETLIST=build/flow/eco_export/6_final.v"
says = "reset: FAIL edge"
release = true
needs = ["build/flow/eco_export/6_final.v"]

[[fault]]
name = "pin_out_of_order"
build = "python3 tests/faults/def_fault.py swap-pins build/flow/eco_export/6_final.def"
command = "make fpcheck-run FINAL_DEF=build/flow/eco_export/6_final.def ORFS_VARIANT=FLOW_VARIANT=eco"
says = "is out of order on the south edge"
release = true
needs = ["build/flow/eco_export/6_final.def"]

[[fault]]
name = "slvt_excess"
build = "make -f tests/faults/faults.mk fault-slvt ORFS_VARIANT=FLOW_VARIANT=eco"
command = "make slvt-run ORFS_VARIANT=FLOW_VARIANT=eco"
says = "slvt: FAIL"
release = true
needs = ["build/flow/results/asap7/cps/eco/6_final.odb"]

[[fault]]
name = "port_flop_off_tree"
build = "make -f tests/faults/faults.mk fault-skew ORFS_VARIANT=FLOW_VARIANT=eco"
command = "make skew SKEW_STAGE=6_final ORFS_VARIANT=FLOW_VARIANT=eco"
says = "skew: FAIL responses"
release = true
needs = ["build/flow/results/asap7/cps/eco/6_final.odb"]

[[fault]]
name = "macro_moved"
build = "python3 tests/faults/def_fault.py move-macro build/flow/eco_export/6_final.def"
command = "make frozen-check"
says = "frozen-check: macro"
release = true
needs = ["build/flow/export/6_final.def", "build/flow/eco_export/6_final.def"]

[[fault]]
name = "pin_moved"
build = "python3 tests/faults/def_fault.py move-pin build/flow/eco_export/6_final.def"
command = "make frozen-check"
says = "frozen-check: pin"
release = true
needs = ["build/flow/export/6_final.def", "build/flow/eco_export/6_final.def"]
