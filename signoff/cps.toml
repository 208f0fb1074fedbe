# Alliston-CPS sign-off, one flat level

include = "signoff/cps.limits.toml"
design = "design.json"

# The timing audits (checks clocks, sdc, constrained, exceptions) trace the
# paths of each of the 1,503 ports one at a time on the extracted layout of
# about 108,000 cells; they had not finished after 60 minutes, the default
# time-out. Every time-out is tripled.
patience = 3

# The flow's folder; a trial layout elsewhere is signed off with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/cps_top.v"
def = "$flow/export/6_final.def"
gds = "$flow/results/asap7/cps/base/6_final.gds"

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

# Delivered views, copied to views/cps by make views; the sign-off targets
# build them afresh with make handoff before the run
[[rebuilt]]
committed = "views/cps/*.lef"
built = "$flow/handoff/*.lef"

[[rebuilt]]
committed = "views/cps/*.lib"
built = "$flow/handoff/*.lib"

[[rebuilt]]
committed = "views/cps/*.sdc"
built = "$flow/handoff/*.sdc"

[[rebuilt]]
committed = "views/cps/*.pins"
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
# planted. Floorplan and SLVT run as fpcheck-run and slvt-run, the same
# checks without the final stage before them.
[[fault]]
name = "scan_chain_swapped"
build = "python3 tests/faults/netlist_fault.py scan build/flow/export/6_final.v"
command = "make scan-check NETLIST=build/flow/export/6_final.v"
says = "scan: FAIL chain"
release = true
needs = ["build/flow/export/6_final.v"]

[[fault]]
name = "flop_without_reset"
build = "python3 tests/faults/netlist_fault.py reset build/flow/export/6_final.v"
command = "make reset-check NETLIST=build/flow/export/6_final.v"
says = "reset: FAIL edge"
release = true
needs = ["build/flow/export/6_final.v"]

[[fault]]
name = "pin_out_of_order"
build = "python3 tests/faults/def_fault.py swap-pins build/flow/export/6_final.def"
command = "make fpcheck-run"
says = "is out of order on the south edge"
release = true
needs = ["build/flow/export/6_final.def"]

[[fault]]
name = "slvt_excess"
build = "make -f tests/faults/faults.mk fault-slvt"
command = "make slvt-run"
says = "slvt: FAIL"
release = true
needs = ["build/flow/results/asap7/cps/base/6_final.odb"]

[[fault]]
name = "port_flop_off_tree"
build = "make -f tests/faults/faults.mk fault-skew"
command = "make skew SKEW_STAGE=6_final"
says = "skew: FAIL responses"
release = true
needs = ["build/flow/results/asap7/cps/base/6_final.odb"]
