# Metal-only change on the faster grade's patched sources

MECO_DIR       = $(BUILD)/meco
MECO_SRC       = $(MECO_DIR)/src
MECO_STAMP     = $(MECO_DIR)/stamps/src
MECO_PATCHES   = eco/meco_rtl.patch eco/meco_tb.patch eco/meco_design.patch

MECO_TB_DIR    = $(MECO_DIR)/tb
MECO_TB_BIN    = $(MECO_TB_DIR)/verilator/V$(TB_TOP)
MECO_SYNTH_DIR = $(MECO_DIR)/synth
MECO_SDC       = constraints/cps_fast_flow.sdc
MECO_RTL_FILES = $(addprefix $(MECO_SRC)/,$(strip $(file < $(MECO_SRC)/rtl/files.f)))

.PHONY: meco-src meco-bench meco-synth meco-force

meco-src: $(MECO_STAMP)

# Copy the faster grade's sources and apply the three patches, only when the
# content of those sources, the patches or this file has changed
$(MECO_STAMP): fast-src meco-force
	@for patch_file in $(MECO_PATCHES); do \
	  [ -f $$patch_file ] || { echo "meco-src: FAIL, no $$patch_file"; exit 1; }; \
	done; \
	hash=$$( { cd $(FAST_SRC) && find rtl tb design.json -type f | LC_ALL=C sort | xargs sha256sum; cd $(CURDIR); \
	  sha256sum $(MECO_PATCHES) eco/meco.mk; } | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ] && [ -f $(MECO_SRC)/design.json ]; then \
	  echo "meco-src: sources unchanged, kept"; exit 0; \
	fi; \
	rm -f $@; rm -rf $(MECO_SRC); mkdir -p $(MECO_SRC) $(dir $@); \
	echo "meco-src: copying $(FAST_SRC) to $(MECO_SRC)"; \
	cp -r $(FAST_SRC)/rtl $(FAST_SRC)/tb $(FAST_SRC)/design.json $(MECO_SRC)/ \
	  || { echo "meco-src: FAIL, $(FAST_SRC) can't be copied"; exit 1; }; \
	for patch_file in $(MECO_PATCHES); do \
	  echo "meco-src: applying $$patch_file"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(MECO_SRC) < $$patch_file \
	    || { echo "meco-src: FAIL, $$patch_file does not apply"; exit 1; }; \
	done; \
	sed -i 's#"$(FAST_SRC)/#"$(MECO_SRC)/#g' $(MECO_SRC)/design.json; \
	if grep -q '"$(FAST_SRC)/' $(MECO_SRC)/design.json; then \
	  echo "meco-src: FAIL, the copy's design.json still names $(FAST_SRC)"; exit 1; \
	fi; \
	python3 -m json.tool $(MECO_SRC)/design.json > /dev/null \
	  || { echo "meco-src: FAIL, the copy's design.json does not parse"; exit 1; }; \
	echo $$hash > $@; \
	echo "meco-src: done"

meco-force:

# Every bench run on the patched copy, built from inside the copy so that its
# own file lists apply
$(MECO_TB_BIN): $(MECO_STAMP)
	@mkdir -p $(MECO_TB_DIR)
	@echo "building the testbench on the metal-only change's copy in Verilator"
	@cd $(MECO_SRC) && verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module $(TB_TOP) -j 4 \
	  $(TB_MODELS) $(TB_RTL) $(TB_FILES) -Mdir $(CURDIR)/$(MECO_TB_DIR)/verilator > $(CURDIR)/$(MECO_TB_DIR)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(CURDIR)/$(MECO_TB_DIR)/build.log; exit 1; }

meco-bench: TB_RUNS = $(MECO_SRC)/tb/runs.txt
meco-bench: $(MECO_TB_BIN)
	$(call tb_run_all,$(MECO_TB_BIN),$(MECO_TB_DIR)/logs,^- )

# Synthesis of the patched copy with the faster grade's script and settings
meco-synth: $(MECO_STAMP)
	@$(STAMP) $(MECO_DIR)/stamps/synth $(MECO_RTL_FILES) $(MECO_SDC) tools/synth.tcl -- \
	env SYNTH_OUT_DIR=$(MECO_SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=cps_top \
	    CREDIT_BANKS=$(CREDIT_BANKS) SYNTH_RTL_FILES="$(MECO_RTL_FILES)" SYNTH_SDC=$(MECO_SDC) \
	    SYNTH_MACRO_LIBS="$(MACRO_LIBS)" NUM_CORES=$(FLOW_CORES) \
	flow/run_logged.sh $(MECO_SYNTH_DIR)/synth.log $(SYNTH_RUN)
