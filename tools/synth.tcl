# Synthesis of cps_top

# Inputs come from the make include: RTL file list, constraints, output folder
set out_dir $::env(SYNTH_OUT_DIR)
set platform $::env(PLATFORM_DIR)
set nldm $platform/lib/NLDM
file mkdir $out_dir

# Read the slow corner, LVT first since the first library sets the units
foreach vt {LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The RTL's clock gate wrapper instantiates the RVT gate
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Macros last
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Bar cells that layout or scan can't take, and the full adder, whose chains
# in wide counts were far slower at placement than gates.
# DFFHQx4 and the falling-edge Q flop have no scan twin, the asynchronous flop
# has none either, and scan flops and clock gates are only put in by hand.
# Of the RVT cells only the RTL's own clock gate stays.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL*
  ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFF*_ASAP7_75t_R
  FAx1_*}
# A patch for a metal-only change is built from the spares' masters alone
if {[info exists ::env(SYNTH_ONLY_CELLS)] && $::env(SYNTH_ONLY_CELLS) ne ""} {
  set_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
  unset_dont_use [concat $::env(SYNTH_ONLY_CELLS) DFFHQNx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L \
    TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L]
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Read the design
read_rtl -top $::env(SYNTH_TOP) -parameter CREDIT_BANKS=$::env(CREDIT_BANKS) {*}$::env(SYNTH_RTL_FILES)

# Keep every register of the text under its name, for the checks that pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(NUM_CORES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Leave room for what layout adds: the scan twins are slower than the flops
# mapped here, and placement spreads the logic out
set_clock_uncertainty -setup 57 [get_clocks clk]
set_timing_derate -late 1.10 -cell_delay

# Keep every instantiated clock gate, also one that is always open
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out_dir/stages
report_results
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/cps_top.v
