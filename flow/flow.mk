# Layout flow

FLOW_DIR      = build/flow
# A check of the ECO's layout names its variant (ORFS_VARIANT=FLOW_VARIANT=eco)
ORFS_VARIANT ?=
FLOW_LOGS     = $(FLOW_DIR)/logs/asap7/cps/$(or $(patsubst FLOW_VARIANT=%,%,$(ORFS_VARIANT)),base)
FLOW_STAMPS   = $(FLOW_DIR)/stamps
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
STAMP         = flow/stamp.sh

# Pinned so that runs repeat exactly
FLOW_CORES    = 4
ROUTE_CORES   = 8

# Design inputs
CREDIT_BANKS ?= 4
RTL_FILES    ?= $(strip $(file < rtl/files.f))
RTL_TOP       = rtl/cps_top.sv

# The RTL of a commit in place of the work tree, so that edits under way don't
# move a run (make RTL_COMMIT=HASH ...)
RTL_COMMIT   ?=
ifneq ($(RTL_COMMIT),)
RTL_TREE      = $(FLOW_DIR)/rtl_$(RTL_COMMIT)
RTL_FILES     = $(addprefix $(RTL_TREE)/,$(shell git show $(RTL_COMMIT):rtl/files.f))
RTL_TOP       = $(RTL_TREE)/rtl/cps_top.sv
$(shell mkdir -p $(RTL_TREE) && git archive $(RTL_COMMIT) rtl | tar -x -C $(RTL_TREE))
endif
FLOW_SDC      = constraints/cps_flow.sdc
FUNC_SDC      = constraints/cps_func.sdc
SHIFT_SDC     = constraints/cps_shift.sdc
PIN_ORDER     = flow/cps.pins
FLOW_CONFIG   = flow/config.mk

BANK_MACRO    = $(if $(filter 2,$(CREDIT_BANKS)),fakeregfile_128x64,$(if $(filter 8,$(CREDIT_BANKS)),fakeregfile_32x46,fakeregfile_64x64))
MACROS        = fakeram7_64x256 fakeram7_128x64 fakeram_256x64 $(BANK_MACRO)
MACRO_LIBS    = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The stock flow, one stage at a time. The platform sets DONT_USE_CELLS,
# so the list goes on the command line: DFFHQx4 and the other flops without a
# scan twin are barred, and the scan flops are free for resizing.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_CORES) CREDIT_BANKS=$(CREDIT_BANKS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" $(ORFS_VARIANT)

FLOORPLAN_HOOKS = flow/outline.tcl flow/floorplan.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_HOOKS     = flow/pin_band.tcl flow/scan_stitch.tcl

.PHONY: synth floorplan gplace place equivalence early fpcheck flow-ci pins flow-checks timing-place
.PHONY: cts groute route final gds skew congestion timing slvt slvt-run fpcheck-final fpcheck-run handoff handoff-frozen handoff-views handoff-eco handoff-fast handoff-meco views

# Synthesis
synth:
	@$(STAMP) $(FLOW_STAMPS)/synth $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl -- \
	env SYNTH_OUT_DIR=$(FLOW_DIR)/synth PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=cps_top \
	    CREDIT_BANKS=$(CREDIT_BANKS) SYNTH_RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) \
	    SYNTH_MACRO_LIBS="$(MACRO_LIBS)" NUM_CORES=$(FLOW_CORES) \
	flow/run_logged.sh $(FLOW_DIR)/synth/synth.log $(SYNTH_RUN)

# Pin order from the RTL port list
pins:
	python3 flow/pin_order.py rtl/cps_top.sv $(PIN_ORDER)

# Floorplan: outline, pins, scan flops, macros, taps, grid
floorplan: synth
	@mkdir -p $(FLOW_DIR)
	@python3 flow/pin_order.py $(RTL_TOP) $(FLOW_DIR)/cps.pins > /dev/null
	@cmp -s $(FLOW_DIR)/cps.pins $(PIN_ORDER) || { echo "floorplan: $(PIN_ORDER) differs from the RTL's port list (make pins)"; exit 1; }
	@$(STAMP) $(FLOW_STAMPS)/floorplan $(FLOW_STAMPS)/synth $(FLOW_CONFIG) $(FLOORPLAN_HOOKS) $(PIN_ORDER) -- \
	$(ORFS) do-yosys do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	        do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Global placement, then the scan chains by location
gplace: floorplan
	@$(STAMP) $(FLOW_STAMPS)/gplace $(FLOW_STAMPS)/floorplan $(PLACE_HOOKS) -- \
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and detailed placement
PLACE_INPUTS ?=
place: gplace
	@$(STAMP) $(FLOW_STAMPS)/place $(FLOW_STAMPS)/gplace flow/pin_band_off.tcl $(PLACE_INPUTS) -- \
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock trees of clk and scan_en, then repair with the budgets that follow the tree
CTS_INPUTS = flow/config_route.mk flow/cts_pre.tcl flow/cts_post.tcl flow/scan_restitch.tcl $(FLOW_SDC)
cts: place
	@$(STAMP) $(FLOW_STAMPS)/cts $(FLOW_STAMPS)/place $(CTS_INPUTS) -- \
	$(ORFS) do-4_1_cts do-4_cts

# Global route and repair on its wires
GROUTE_INPUTS = flow/config_route.mk flow/groute_pre.tcl
groute: cts
	@$(STAMP) $(FLOW_STAMPS)/groute $(FLOW_STAMPS)/cts $(GROUTE_INPUTS) -- \
	$(ORFS) do-5_1_grt

# Detailed route, repair on its wires, and fill cells
route: groute
	@$(STAMP) $(FLOW_STAMPS)/route $(FLOW_STAMPS)/groute flow/config_route.mk tools/route_repair.tcl -- \
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database and report, and its DEF and netlist for sign-off
final: route
	@$(STAMP) $(FLOW_STAMPS)/final $(FLOW_STAMPS)/route flow/final_pre.tcl flow/export.tcl -- \
	sh -c '$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	       $(call ORFS_RUN,export,export:) CPS_EXPORT_STAGE=6_final CPS_EXPORT_DIR=$(EXPORT_DIR)'

# GDS with the kit's cells merged
gds: final
	@$(STAMP) $(FLOW_STAMPS)/gds $(FLOW_STAMPS)/final -- \
	$(ORFS) do-gds

# Hand-off views: GDS, abstract, timing models at the slow and fast corners,
# netlist, parasitics, constraints of each mode and the pin order, of the
# frozen layout and of the ECO's
HANDOFF_DIR     = $(FLOW_DIR)/handoff
HANDOFF_ECO_DIR = $(FLOW_DIR)/handoff_eco
HANDOFF_OUT    ?= $(HANDOFF_DIR)
HANDOFF_RUN     = $(call ORFS_RUN,handoff,handoff:) CPS_HANDOFF_DIR=$(HANDOFF_OUT)
HANDOFF_LAYOUT  = $(FLOW_DIR)/results/asap7/cps/$(notdir $(FLOW_LOGS))/6_final.odb

# The router's banner line names the tool, so it is replaced in every view by
# a header of our own
handoff-views:
	@$(HANDOFF_RUN) CPS_HANDOFF_VIEWS=views CPS_HANDOFF_CORNER=slow CPS_MODE_SDC=$(FUNC_SDC) CPS_MODE=func
	@$(HANDOFF_RUN) CPS_HANDOFF_VIEWS=sdc CPS_HANDOFF_CORNER=slow CPS_MODE_SDC=$(SHIFT_SDC) CPS_MODE=shift
	@$(HANDOFF_RUN) CPS_HANDOFF_VIEWS=model CPS_HANDOFF_CORNER=slow CPS_MODE_SDC=$(FUNC_SDC) CPS_MODE=func
	@$(HANDOFF_RUN) CPS_HANDOFF_VIEWS=model CPS_HANDOFF_CORNER=fast CPS_MODE_SDC=$(FUNC_SDC) CPS_MODE=func
	@cp $(PIN_ORDER) $(HANDOFF_OUT)/cps_top.pins
	@scripts/view_header.sh "Generated by make handoff from the routed layout $(HANDOFF_LAYOUT)" \
	  $(addprefix $(HANDOFF_OUT)/,cps_top.lef cps_top_slow.lib cps_top_fast.lib cps_top_func.sdc cps_top_shift.sdc)

handoff-frozen: gds
	@$(MAKE) --no-print-directory handoff-views HANDOFF_OUT=$(HANDOFF_DIR)
	@cp $(FLOW_DIR)/results/asap7/cps/base/6_final.gds $(HANDOFF_DIR)/cps_top.gds
	@ls $(HANDOFF_DIR)

# Both pin order files are copies of flow/cps.pins, and the ECO's sign-off
# holds its pins to the frozen layout, so the frozen views aren't rebuilt here
handoff-eco: eco-gds
	@$(MAKE) --no-print-directory handoff-views HANDOFF_OUT=$(HANDOFF_ECO_DIR) ORFS_VARIANT=FLOW_VARIANT=eco
	@cp $(FLOW_DIR)/results/asap7/cps/eco/6_final.gds $(HANDOFF_ECO_DIR)/cps_top.gds
	@ls $(HANDOFF_ECO_DIR)

# The faster grade's views, from its own folder (build/fast11 for release
# 1.1's build without spares)
FAST_HANDOFF_DIR = $(FAST_DIR)/handoff
handoff-fast: fast-gds
	@$(MAKE) --no-print-directory fast-handoff-views HANDOFF_OUT=$(FAST_HANDOFF_DIR)
	@cp $(FAST_DIR)/results/asap7/cps/base/6_final.gds $(FAST_HANDOFF_DIR)/cps_top.gds
	@ls $(FAST_HANDOFF_DIR)

# The metal-only change's views
MECO_HANDOFF_DIR = $(FAST_DIR)/handoff_meco
handoff-meco: meco-gds
	@$(MAKE) --no-print-directory fast-handoff-views HANDOFF_OUT=$(MECO_HANDOFF_DIR) ORFS_VARIANT=FLOW_VARIANT=meco
	@cp $(FAST_DIR)/results/asap7/cps/meco/6_final.gds $(MECO_HANDOFF_DIR)/cps_top.gds
	@ls $(MECO_HANDOFF_DIR)

# Release 1.1's faster grade rebuilt without spares in its own folder, and
# its views compared with those delivered; the first line of each names the
# folder it was built in and is left out
FAST11_VIEWS = views/cps_fast_1.1
.PHONY: fast11-check
fast11-check:
	@$(MAKE) --no-print-directory handoff-fast FAST_SPARES=0
	@status=0; for view in $(HANDOFF_COMMITTED); do \
	  if cmp -s <(tail -n +2 $(FAST11_VIEWS)/$$view) <(tail -n +2 $(BUILD)/fast11/handoff/$$view); then \
	    echo "fast11-check: $$view equals the delivered view"; \
	  else \
	    echo "fast11-check: FAIL $$view differs from $(FAST11_VIEWS)/$$view"; status=1; \
	  fi; \
	done; \
	[ $$status = 0 ] && echo "fast11-check: PASS release 1.1's faster grade rebuilds its $(words $(HANDOFF_COMMITTED)) delivered views"; exit $$status

# The views of every database
handoff: handoff-frozen handoff-eco handoff-fast handoff-meco

# The small views of both databases, copied from a fresh hand-off to views/,
# where each sign-off run compares them with the views it has just built
HANDOFF_COMMITTED = cps_top.lef cps_top_slow.lib cps_top_fast.lib cps_top_func.sdc cps_top_shift.sdc cps_top.pins
views: handoff
	@mkdir -p views/cps views/cps_eco
	@cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COMMITTED)) views/cps/
	@cp $(addprefix $(HANDOFF_ECO_DIR)/,$(HANDOFF_COMMITTED)) views/cps_eco/
	@mkdir -p views/cps_fast views/cps_meco
	@cp $(addprefix $(FAST_HANDOFF_DIR)/,$(HANDOFF_COMMITTED)) views/cps_fast/
	@cp $(addprefix $(MECO_HANDOFF_DIR)/,$(HANDOFF_COMMITTED)) views/cps_meco/
	@ls -l views/cps views/cps_eco views/cps_fast views/cps_meco

# Port register arrivals against the mean, at a stage
SKEW_STAGE ?= 4_cts
SKEW_LIMIT_PCT ?= 5
skew:
	@$(call ORFS_RUN,port_skew,skew: PASS) CPS_SKEW_STAGE=$(SKEW_STAGE) CPS_SKEW_LIMIT_PCT=$(SKEW_LIMIT_PCT)

# Run a script of flow/ in the flow's setting; it must print its pass line
ORFS_RUN = flow/orfs_run.sh $(FLOW_LOGS)/$(1).log "$(2)" $(ORFS) run RUN_SCRIPT=flow/$(1).tcl RUN_LOG_NAME_STEM=$(1)

# DEF and netlist of global and detailed placement
EXPORT_DIR = $(FLOW_DIR)/export
gplace-export: gplace
	@$(STAMP) $(FLOW_STAMPS)/gplace_export $(FLOW_STAMPS)/gplace flow/export.tcl -- \
	$(call ORFS_RUN,export,export:) CPS_EXPORT_STAGE=3_3_place_gp CPS_EXPORT_DIR=$(EXPORT_DIR)
place-export: place
	@$(STAMP) $(FLOW_STAMPS)/place_export $(FLOW_STAMPS)/place flow/export.tcl -- \
	$(call ORFS_RUN,export,export:) CPS_EXPORT_STAGE=3_place CPS_EXPORT_DIR=$(EXPORT_DIR)

# Checks of the placed design: constraints of every mode, endpoints, macros, supplies
MODE_SDCS = $(FUNC_SDC) $(SHIFT_SDC)
flow-checks: gplace
	@$(call ORFS_RUN,ci_checks,check: all passed) CPS_CHECK_STAGE=3_3_place_gp CPS_CHECK_SDC=$(FLOW_SDC) CPS_CHECK_LAYOUT=1
	@for sdc in $(MODE_SDCS); do \
	  $(call ORFS_RUN,ci_checks,check: all passed) CPS_CHECK_STAGE=3_3_place_gp CPS_CHECK_SDC=$$sdc CPS_CHECK_LAYOUT=0 || exit 1; \
	done

# Setup timing at placement
SLVT_LIMIT_PCT = 32
timing-place: place
	@$(call ORFS_RUN,timing,timing:) CPS_FUNC_SDC=$(FUNC_SDC) CPS_TIMING_STAGE=3_place \
	  CPS_SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT)

# Timing of a later stage
TIMING_STAGE ?= 4_cts
timing:
	@$(call ORFS_RUN,timing,timing:) CPS_FUNC_SDC=$(FUNC_SDC) CPS_TIMING_STAGE=$(TIMING_STAGE) \
	  CPS_SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT)

# SLVT share of the final cells against the specification's limit
slvt: final
	@$(MAKE) --no-print-directory slvt-run

# The same on a layout already built, such as the ECO's
slvt-run:
	@$(call ORFS_RUN,timing,slvt: PASS) CPS_FUNC_SDC=$(FUNC_SDC) CPS_TIMING_STAGE=6_final \
	  CPS_SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT)

# Equivalence of the globally placed netlist with the RTL, scan held off
EQUIV_DIR  = $(FLOW_DIR)/equivalence
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MACRO_LIBS)
equivalence: gplace-export
	@env EQ_DIR=$(EQUIV_DIR) EQ_NETLIST=$(EXPORT_DIR)/3_3_place_gp.v EQ_RTL_FILES="$(RTL_FILES)" \
	    EQ_CREDIT_BANKS=$(CREDIT_BANKS) EQ_LIBS="$(EQUIV_LIBS)" EQ_STAGES=$(FLOW_DIR)/synth/stages \
	    EQ_THREADS=$(FLOW_CORES) EQ_BUDGET=600 \
	$(EQUIV_RUN)

# Floorplan and scan check of the globally placed design
FPCHECK_RUN = flow/orfs_run.sh $(FLOW_LOGS)/check_floorplan.log "fpcheck: PASS" $(ORFS) run \
	RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan OPENROAD_EXE="$(VIEW_EXE)"
FPCHECK_DEF ?= $(EXPORT_DIR)/3_3_place_gp.def
fpcheck: gplace-export
	@$(FPCHECK_RUN) FPCHECK_DEF=$(FPCHECK_DEF) FPCHECK_LEGAL=0 FPCHECK_TREE=0

# Early sign-off of the globally placed design
EARLY_DIR = $(FLOW_DIR)/early
SIGNOFF_CONFIG ?= signoff/cps.toml
early: gplace-export
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --early $(EXPORT_DIR)/3_3_place_gp.def --out $(EARLY_DIR) -j $(FLOW_CORES)

# Checks after detailed placement, and a picture of it
PICTURE = $(FLOW_DIR)/cps_place.png
place-checks: place-export timing-place
	@$(FPCHECK_RUN) FPCHECK_DEF=$(EXPORT_DIR)/3_place.def FPCHECK_LEGAL=1 FPCHECK_TREE=0

# The same check of the final layout: outline, utilization, pins, macros, chains
fpcheck-final: final
	@$(MAKE) --no-print-directory fpcheck-run

# With a spare plan, the spares' dont_touch is read from the final database
# first, since a DEF holds none
FINAL_DEF ?= $(EXPORT_DIR)/6_final.def
FINAL_OUTLINE ?= $(FLOW_DIR)/reports/asap7/cps/base/outline.txt
FINAL_ODB ?= $(FLOW_DIR)/results/asap7/cps/$(notdir $(FLOW_LOGS))/6_final.odb
CPS_SPARE_PLAN ?=
SPARES_DB_RUN = flow/orfs_run.sh $(FLOW_LOGS)/check_spares_db.log "fpcheck: database PASS" $(ORFS) run \
	RUN_SCRIPT=scripts/check_spares_db.tcl RUN_LOG_NAME_STEM=check_spares_db FPCHECK_ODB=$(FINAL_ODB)
fpcheck-run:
	@failed=""; \
	$(if $(CPS_SPARE_PLAN),$(SPARES_DB_RUN) || failed="the database check";) \
	$(FPCHECK_RUN) FPCHECK_DEF=$(FINAL_DEF) FPCHECK_OUTLINE=$(FINAL_OUTLINE) FPCHECK_LEGAL=1 FPCHECK_TREE=1 \
	  || failed="$${failed:+$$failed and }the layout check"; \
	if [ -n "$$failed" ]; then echo "fpcheck: FAIL, $$failed failed"; exit 1; fi

# Congestion map of a stage's placement, from a global route of its own
CONGESTION_STAGE ?= 4_cts
congestion:
	@$(call ORFS_RUN,export,export:) CPS_EXPORT_STAGE=$(CONGESTION_STAGE) CPS_EXPORT_DIR=$(EXPORT_DIR)
	@env PICTURE_LEFS="$$($(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')" \
	    PICTURE_DEF=$(EXPORT_DIR)/$(CONGESTION_STAGE).def PICTURE_PNG=$(FLOW_DIR)/congestion_$(CONGESTION_STAGE).png \
	    PICTURE_REPORT=$(FLOW_DIR)/congestion_$(CONGESTION_STAGE).rpt PICTURE_RESOLUTION=0.25 \
	$(VIEW_RUN) flow/congestion.tcl > $(FLOW_LOGS)/congestion_$(CONGESTION_STAGE).log 2>&1; \
	grep "^picture:\|^M[0-9] \|^Total" $(FLOW_LOGS)/congestion_$(CONGESTION_STAGE).log

picture: place-export
	@env PICTURE_LEFS="$$($(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')" \
	    PICTURE_DEF=$(EXPORT_DIR)/3_place.def PICTURE_PNG=$(PICTURE) PICTURE_RESOLUTION=0.2 \
	$(VIEW_RUN) flow/picture.tcl | grep "^picture:"

# CI: the flow through global placement, then its checks; the long early
# sign-off runs beside the others
flow-ci: gplace-export
	@$(MAKE) --no-print-directory -j 2 --output-sync=target early flow-ci-checks

.PHONY: flow-ci-checks gplace-export place-export place-checks picture
flow-ci-checks: flow-checks equivalence fpcheck

# Setup endpoints within a margin at a stage, by the plan's path groups
PATHS_STAGE  ?= 3_place
PATHS_MARGIN ?= 100
path-groups:
	@$(call ORFS_RUN,path_groups,paths:) CPS_FUNC_SDC=$(FUNC_SDC) CPS_PATHS_STAGE=$(PATHS_STAGE) \
	  CPS_PATHS_MARGIN=$(PATHS_MARGIN) CPS_PATHS_REPORT=$(CURDIR)/$(FLOW_DIR)/reports/paths_$(PATHS_STAGE).rpt
	@python3 scripts/path_groups.py $(FLOW_DIR)/reports/paths_$(PATHS_STAGE).rpt --margin $(PATHS_MARGIN) \
	  --title "$(FLOW_DIR) $(PATHS_STAGE)" | tee $(FLOW_DIR)/reports/paths_$(PATHS_STAGE).txt

# Hold buffers of the final layout traced to their paths: the worst hold path
# through each buffer of one endpoint class, at the fast corner, and the same
# path's setup at the slow one
HOLD_TRACE_DIR   ?= build/hold_trace
HOLD_TRACE_CLASS ?= flop D
HOLD_TRACE_STAGES = 4_cts 5_1_grt
HOLD_TRACE_COMPARE ?=
.PHONY: hold-trace
hold-trace:
	@mkdir -p $(HOLD_TRACE_DIR)
	@python3 scripts/buffer_classes.py $(FLOW_DIR)/results/asap7/cps/base/6_final.v \
	  --names $(HOLD_TRACE_DIR)/hold_buffers.tsv > $(HOLD_TRACE_DIR)/buffer_classes.txt
	@for stage in $(HOLD_TRACE_STAGES); do \
	  flow/orfs_run.sh $(HOLD_TRACE_DIR)/export_$$stage.log "export:" $(ORFS) run \
	    RUN_SCRIPT=flow/export.tcl RUN_LOG_NAME_STEM=export_$$stage LOG_DIR=$(abspath $(HOLD_TRACE_DIR)) \
	    CPS_EXPORT_STAGE=$$stage CPS_EXPORT_DIR=$(HOLD_TRACE_DIR) || exit 1; \
	  python3 scripts/buffer_classes.py $(HOLD_TRACE_DIR)/$$stage.v --names $(HOLD_TRACE_DIR)/hold_buffers_$$stage.tsv \
	    > $(HOLD_TRACE_DIR)/buffer_classes_$$stage.txt || exit 1; \
	done
	@flow/orfs_run.sh $(HOLD_TRACE_DIR)/hold_trace.log "hold_trace: traced" $(ORFS) run \
	  RUN_SCRIPT=flow/hold_trace.tcl RUN_LOG_NAME_STEM=hold_trace LOG_DIR=$(abspath $(HOLD_TRACE_DIR)) \
	  CPS_FUNC_SDC=constraints/cps_func.sdc CPS_HOLD_TRACE_CLASS="$(HOLD_TRACE_CLASS)" \
	  CPS_HOLD_TRACE_BUFFERS=$(HOLD_TRACE_DIR)/hold_buffers.tsv CPS_HOLD_TRACE_DIR=$(HOLD_TRACE_DIR)
	@python3 scripts/hold_trace.py $(HOLD_TRACE_DIR)/hold_paths.json --csv $(HOLD_TRACE_DIR)/hold_paths.csv \
	  $(foreach stage,$(HOLD_TRACE_STAGES),--stage $(stage)=$(HOLD_TRACE_DIR)/hold_buffers_$(stage).tsv) \
	  $(if $(HOLD_TRACE_COMPARE),--compare $(HOLD_TRACE_COMPARE)) > $(HOLD_TRACE_DIR)/hold_classes.txt
	@cat $(HOLD_TRACE_DIR)/hold_classes.txt
