# Metal-only change on the routed faster grade

MECO_FLOW_DIR    = $(MECO_DIR)/flow
MECO_SPARE_SYNTH = $(MECO_DIR)/synth_spares
MECO_RESULTS     = $(FAST_DIR)/results/asap7/cps/meco
MECO_EXPORT_DIR  = $(FAST_DIR)/meco_export
MECO_LOGS        = $(FAST_DIR)/logs/asap7/cps/meco
MECO_STAMPS      = $(MECO_DIR)/stamps
MECO_REGISTERS   = eco/meco_changed_registers.txt
BASE_RECORD      = views/cps_fast/base_layers.txt
SPARE_PLAN       = flow/spare_plan.txt
SPARE_MASTERS    = $(shell awk '$$1 == "cell" && $$2 != "flop" {print $$3}' $(SPARE_PLAN))
SPARE_REACH      = $(shell awk '$$1 == "reach" {print $$2}' $(SPARE_PLAN))
MECO_LEFS        = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MECO_LIBS        = $(foreach vt,LVT SLVT RVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
                     AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz))
MECO_LOAD_LIBS   = $(foreach vt,LVT SLVT RVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(MACRO_LIBS)
MECO_ORFS        = $(ORFS) FLOW_VARIANT=meco

.PHONY: base-record base-check meco meco-spare-synth meco-patch meco-layout meco-final meco-gds
.PHONY: meco-base-check-run meco-patch-run meco-layout-run meco-final-run meco-gds-run

# Record the delivered faster grade's base layers (committed with the release)
base-record:
	@python3 scripts/base_record.py $(FAST_DIR)/export/6_final.def --write $(BASE_RECORD) \
	  --source "the faster grade's DEF ($(FAST_DIR)/export/6_final.def), make base-record"

# The change starts only from a database whose base equals the record
BASE_DEF ?= $(FAST_DIR)/export/6_final.def
base-check:
	@python3 scripts/base_record.py $(BASE_DEF) --check $(BASE_RECORD)

meco: meco-gds

# The patched RTL synthesized onto the spares' masters alone, which the patch
# is taken from; the faster grade's script and settings otherwise
meco-spare-synth: meco-src
	@$(STAMP) $(MECO_STAMPS)/spare_synth $(MECO_RTL_FILES) $(MECO_SDC) tools/synth.tcl $(SPARE_PLAN) -- \
	env SYNTH_OUT_DIR=$(MECO_SPARE_SYNTH) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=cps_top \
	    CREDIT_BANKS=$(CREDIT_BANKS) SYNTH_RTL_FILES="$(MECO_RTL_FILES)" SYNTH_SDC=$(MECO_SDC) \
	    SYNTH_MACRO_LIBS="$(MACRO_LIBS)" NUM_CORES=$(FLOW_CORES) SYNTH_ONLY_CELLS="$(SPARE_MASTERS)" \
	flow/run_logged.sh $(MECO_SPARE_SYNTH)/synth.log $(SYNTH_RUN)

# The faster grade's routed database, checked against the base record
meco-base-check-run:
	@$(MAKE) --no-print-directory gds $(FAST_SETUP) RTL_FILES="$(addprefix $(FAST_SRC)/,$(strip $(file < $(FAST_SRC)/rtl/files.f)))"
	@python3 scripts/base_record.py $(FAST_DIR)/export/6_final.def --check $(BASE_RECORD)

# The changed registers' cones mapped onto free spares
meco-patch: meco-spare-synth meco-synth fast-src
	@$(MAKE) --no-print-directory meco-base-check-run
	@mkdir -p $(MECO_FLOW_DIR)
	@$(STAMP) $(MECO_STAMPS)/patch $(FAST_DIR)/export/6_final.v $(FAST_DIR)/export/6_final.def \
	  $(MECO_SPARE_SYNTH)/cps_top.v $(MECO_REGISTERS) $(SPARE_PLAN) scripts/meco_patch.py scripts/eco_cone_check.py -- \
	python3 scripts/meco_patch.py --start $(FAST_DIR)/export/6_final.v --start-def $(FAST_DIR)/export/6_final.def \
	  --patched $(MECO_SPARE_SYNTH)/cps_top.v --registers $(MECO_REGISTERS) --reach $(SPARE_REACH) \
	  $(addprefix --lef ,$(MECO_LEFS)) $(addprefix --lib ,$(MECO_LIBS)) $(addprefix --load-lib ,$(MECO_LOAD_LIBS)) \
	  --edits $(MECO_FLOW_DIR)/edits.tcl --report $(MECO_FLOW_DIR)/patch.txt

# The edits on the routed database, the changed nets routed again; the run
# reads the faster grade's results and writes the change's own
meco-layout: meco-patch
	@$(MAKE) --no-print-directory fast-meco-layout-run
meco-layout-run:
	@$(STAMP) $(MECO_STAMPS)/layout $(MECO_STAMPS)/patch $(MECO_FLOW_DIR)/edits.tcl eco/meco_layout.tcl -- \
	flow/orfs_run.sh $(FLOW_LOGS)/meco_layout.log "meco: written" $(ORFS) run RUN_SCRIPT=eco/meco_layout.tcl \
	  RUN_LOG_NAME_STEM=meco_layout NUM_CORES=$(ROUTE_CORES) CPS_MECO_EDITS=$(CURDIR)/$(MECO_FLOW_DIR)/edits.tcl \
	  CPS_MECO_RESULTS=$(CURDIR)/$(MECO_RESULTS)

# Final database, report, DEF, netlist and GDS, as for the faster grade
meco-final: meco-layout
	@$(MAKE) --no-print-directory fast-meco-final-run
meco-final-run:
	@$(STAMP) $(MECO_STAMPS)/final $(MECO_STAMPS)/layout flow/final_pre.tcl flow/export.tcl -- \
	sh -c '$(MECO_ORFS) do-6_report && \
	       flow/orfs_run.sh $(MECO_LOGS)/export.log "export:" $(MECO_ORFS) run RUN_SCRIPT=flow/export.tcl \
	         RUN_LOG_NAME_STEM=export CPS_EXPORT_STAGE=6_final CPS_EXPORT_DIR=$(MECO_EXPORT_DIR)'

meco-gds: meco-final
	@$(MAKE) --no-print-directory fast-meco-gds-run
meco-gds-run:
	@$(STAMP) $(MECO_STAMPS)/gds $(MECO_STAMPS)/final -- \
	$(MECO_ORFS) do-gds

# Setup at SS and hold at FF into the changed registers, before the change
# (the faster grade) and after it
MECO_PINS ?= *drop_count*/D
.PHONY: meco-paths
meco-paths: meco-gds
	@$(MAKE) --no-print-directory fast-meco-paths-run MECO_PATHS_LAYOUT=base MECO_PATHS_VARIANT=
	@$(MAKE) --no-print-directory fast-meco-paths-run MECO_PATHS_LAYOUT=meco MECO_PATHS_VARIANT=FLOW_VARIANT=meco
meco-paths-run:
	@mkdir -p $(MECO_DIR)
	@flow/orfs_run.sh $(FAST_DIR)/logs/asap7/cps/$(MECO_PATHS_LAYOUT)/meco_paths.log "meco paths:" $(ORFS) $(MECO_PATHS_VARIANT) run \
	  RUN_SCRIPT=eco/meco_paths.tcl RUN_LOG_NAME_STEM=meco_paths CPS_FUNC_SDC=$(FUNC_SDC) CPS_MECO_PINS='$(MECO_PINS)' \
	  CPS_MECO_PATHS=$(CURDIR)/$(MECO_DIR)/paths_$(MECO_PATHS_LAYOUT).txt
