# Alliston-CPS layout settings

export DESIGN_NAME     = cps_top
export DESIGN_NICKNAME = cps
export PLATFORM        = asap7

# Synthesis runs ahead of the flow (flow/flow.mk)
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/cps_top.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = constraints/cps_flow.sdc

# Cells: LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT SLVT

# Macros; the credit bank shape follows CREDIT_BANKS
CREDIT_BANKS ?= 4
export CPS_BANK_MACRO = $(if $(filter 2,$(CREDIT_BANKS)),fakeregfile_128x64,$(if $(filter 8,$(CREDIT_BANKS)),fakeregfile_32x46,fakeregfile_64x64))
export CPS_MACROS     = fakeram7_64x256 fakeram7_128x64 fakeram_256x64 $(CPS_BANK_MACRO)
CPS_MACRO_LIBS = $(foreach macro,$(CPS_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The RTL's clock gate wrapper holds the RVT gate
CPS_GATE_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
export ADDITIONAL_LEFS = $(foreach macro,$(CPS_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# Corners: slow for setup, fast for hold, macros in both
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(call CPS_GATE_LIB,SS) $(CPS_MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(call CPS_GATE_LIB,FF) $(CPS_MACRO_LIBS)
export ADDITIONAL_LIBS = $(call CPS_GATE_LIB,SS) $(CPS_MACRO_LIBS)

# Floorplan: the outline fixed at RTL freeze. The frozen netlist's cells and
# macros (12,411.7 and 15,511.9 um2 in the floorplan's count) need a core of
# 52,686 um2 at 53%. A die of twice its height with the core 1.08 um inside
# it (four rows) gives a core of 6,030 sites by 599 rows, 325.62 x 161.73 um,
# and a die of 327.78 x 163.89 um. flow/outline.tcl reports the fill of the
# current netlist, which must stay below the placement density.
export CPS_UTILIZATION     = 53
export CPS_FROZEN_AREA     = 27923.6
export CPS_ASPECT          = 2
export DIE_AREA            = 0 0 327.78 163.89
export CORE_AREA           = 1.08 1.08 326.70 162.81
export PRE_FLOORPLAN_TCL   = flow/outline.tcl

# Pins from the pin order file, and the swap to scan flops
export CPS_PIN_ORDER       = flow/cps.pins
export POST_FLOORPLAN_TCL  = flow/floorplan.tcl

# Macros: pin band along the south edge, staging channels, bank channel
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export CPS_SOUTH_BAND      = 30
export CPS_STAGING_CHANNEL = 27.5
export CPS_STACK_GAP       = 1.08
export CPS_BANK_CHANNEL    = 20

# Keep-outs: rows are cut, and placement blocked, this far round each macro
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# Taps and power grid
export TAPCELL_TCL         = flow/tapcell.tcl
export PDN_TCL             = flow/pdn.tcl

# Layers: signals on M2 to M7 (M1 inside cells), supply straps up to M9
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# Placement: a low density in the centre of the pin band, which the push
# outputs of both ports cross, and in the staging channels
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/pin_band.tcl
export CPS_BAND_ROOM_HEIGHT   = 20
export CPS_BAND_ROOM_DENSITY  = 35
export CPS_CHANNEL_ROOM_DENSITY = 50
export PRE_RESIZE_TCL         = flow/pin_band_off.tcl

# Placement, then the scan chains by location
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = flow/scan_stitch.tcl
export CPS_SCAN_CHAINS        = 16

# Most that scripts/check_floorplan.tcl lets placement fill
export CPS_MAX_UTILIZATION    = 70

# Clock tree to GDS
include flow/config_route.mk
