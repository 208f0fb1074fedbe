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

# A metal-only change adds, removes, moves and resizes no cell. The spares
# it uses are no figure of the command: the change's build takes only free
# spares within 30 um of their logic and lists them in
# build/meco/flow/patch.txt (95 for the first change), and the floorplan
# and scan check holds every other spare to the plan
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

# The patch's 95 new nets and the 90 nets whose pins it moves, with room
# for neighbours that the router moves; the first change rerouted 186
[[goal]]
figure = "nets_rerouted"
max = 250

# Own checks of make signoff, each on a copy of the build with one fault
# planted in the change's files or in its start
[[fault]]
name = "base_cell_moved"
build = "python3 tests/faults/base_fault.py build/fast/export/6_final.def"
command = "make meco-base-check-run"
says = "base-record: FAIL the base layers differ"
release = true
needs = ["build/fast/export/6_final.def"]

[[fault]]
name = "scan_chain_swapped"
build = "python3 tests/faults/netlist_fault.py scan build/fast/meco_export/6_final.v"
command = "make scan-check NETLIST=build/fast/meco_export/6_final.v"
says = "scan: FAIL chain"
release = true
needs = ["build/fast/meco_export/6_final.v"]

[[fault]]
name = "flop_without_reset"
build = "python3 tests/faults/netlist_fault.py reset build/fast/meco_export/6_final.v"
command = "make reset-check NETLIST=build/fast/meco_export/6_final.v"
says = "reset: FAIL edge"
release = true
needs = ["build/fast/meco_export/6_final.v"]

[[fault]]
name = "pin_out_of_order"
build = "python3 tests/faults/def_fault.py swap-pins build/fast/meco_export/6_final.def"
command = "make fast-fpcheck-run FINAL_DEF=build/fast/meco_export/6_final.def ORFS_VARIANT=FLOW_VARIANT=meco CPS_SPARES_USED=build/meco/flow/patch.txt"
says = "is out of order on the south edge"
release = true
needs = ["build/fast/meco_export/6_final.def", "build/fast/results/asap7/cps/meco/6_final.odb", "build/meco/flow/patch.txt"]

[[fault]]
name = "spare_input_floating"
build = "python3 tests/faults/def_fault.py float-spare-input build/fast/meco_export/6_final.def"
command = "make fast-fpcheck-run FINAL_DEF=build/fast/meco_export/6_final.def ORFS_VARIANT=FLOW_VARIANT=meco CPS_SPARES_USED=build/meco/flow/patch.txt"
says = "spare_engine_07_nand2_2 input B floats"
release = true
needs = ["build/fast/meco_export/6_final.def", "build/fast/results/asap7/cps/meco/6_final.odb", "build/meco/flow/patch.txt"]

[[fault]]
name = "slvt_excess"
build = "make -f tests/faults/faults.mk fault-slvt FLOW_DIR=build/fast FLOW_CONFIG=flow/config_fast.mk ORFS_VARIANT=FLOW_VARIANT=meco"
command = "make fast-slvt-run ORFS_VARIANT=FLOW_VARIANT=meco"
says = "slvt: FAIL"
release = true
needs = ["build/fast/results/asap7/cps/meco/6_final.odb"]

[[fault]]
name = "port_flop_off_tree"
build = "make -f tests/faults/faults.mk fault-skew FLOW_DIR=build/fast FLOW_CONFIG=flow/config_fast.mk ORFS_VARIANT=FLOW_VARIANT=meco"
command = "make fast-skew SKEW_STAGE=6_final ORFS_VARIANT=FLOW_VARIANT=meco"
says = "skew: FAIL responses"
release = true
needs = ["build/fast/results/asap7/cps/meco/6_final.odb"]

[[fault]]
name = "pin_moved"
build = "python3 tests/faults/def_fault.py move-pin build/fast/meco_export/6_final.def"
command = "make frozen-check-fast FROZEN_DEF=build/fast/meco_export/6_final.def"
says = "frozen-check: pin"
release = true
needs = ["build/flow/export/6_final.def", "build/fast/meco_export/6_final.def"]

[[fault]]
name = "supply_strap_moved"
build = "python3 tests/faults/def_fault.py move-strap build/fast/meco_export/6_final.def"
command = "make frozen-check-fast FROZEN_DEF=build/fast/meco_export/6_final.def"
says = "wire on M9"
release = true
needs = ["build/flow/export/6_final.def", "build/fast/meco_export/6_final.def"]

[[fault]]
name = "change_outside_cones"
build = "python3 tests/faults/cone_fault.py build/fast/meco_export/6_final.v"
command = "make eco-cone-check ECO_CONE_START=build/fast/export/6_final.v ECO_CONE_NETLIST=build/fast/meco_export/6_final.v ECO_CONE_REGISTERS=eco/meco_changed_registers.txt"
says = "lie outside the cones"
release = true
needs = ["build/fast/export/6_final.v", "build/fast/meco_export/6_final.v"]

