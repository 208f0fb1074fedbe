# Late change on a patched copy of the sources

ECO_DIR        = $(BUILD)/eco
ECO_SRC        = $(ECO_DIR)/src
ECO_STAMP      = $(ECO_DIR)/stamps/src
ECO_PATCH_DIR ?= eco
ECO_INPUTS     = $(sort $(shell find rtl tb -type f)) design.json $(wildcard $(ECO_PATCH_DIR)/*.patch) eco/eco.mk

ECO_TB_DIR     = $(ECO_DIR)/tb
ECO_TB_BIN     = $(ECO_TB_DIR)/verilator/V$(TB_TOP)
ECO_SYNTH_DIR  = $(ECO_DIR)/synth
ECO_RTL_FILES  = $(addprefix $(ECO_SRC)/,$(strip $(file < $(ECO_SRC)/rtl/files.f)))

.PHONY: eco-src eco-bench eco-bench-sim eco-synth eco-force

eco-src: $(ECO_STAMP)

# Copy the sources and patch them, only when their content has changed. The
# RTL patch must exist; the bench patch and the design file's patch (the
# bench's run list) are applied where they exist.
$(ECO_STAMP): eco-force
	@hash=$$(sha256sum $(ECO_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ]; then echo "eco-src: sources unchanged, kept"; exit 0; fi; \
	rm -f $@; rm -rf $(ECO_SRC); mkdir -p $(ECO_SRC) $(dir $@); \
	echo "eco-src: copying rtl/, tb/ and design.json to $(ECO_SRC)"; \
	cp -r rtl tb design.json $(ECO_SRC)/; \
	for part in rtl tb design; do \
	  patch_file=$(ECO_PATCH_DIR)/$$part.patch; \
	  if [ -f $$patch_file ]; then \
	    echo "eco-src: applying $$patch_file"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch_file \
	      || { echo "eco-src: FAIL, $$patch_file does not apply"; exit 1; }; \
	  elif [ $$part = rtl ]; then \
	    echo "eco-src: FAIL, no $$patch_file"; exit 1; \
	  else \
	    echo "eco-src: note: no $$patch_file, $$part copied unpatched"; \
	  fi; \
	done; \
	sed -i 's#"\(rtl\|tb\)/#"$(ECO_SRC)/\1/#g' $(ECO_SRC)/design.json; \
	python3 -m json.tool $(ECO_SRC)/design.json > /dev/null \
	  || { echo "eco-src: FAIL, the copy's design.json does not parse"; exit 1; }; \
	echo $$hash > $@; \
	echo "eco-src: done"

eco-force:

# Every bench run on the patched copy, built from inside the copy so that its
# own file lists apply
$(ECO_TB_BIN): $(ECO_STAMP)
	@mkdir -p $(ECO_TB_DIR)
	@echo "building the testbench on the patched copy in Verilator"
	@cd $(ECO_SRC) && verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module $(TB_TOP) -j 4 \
	  $(TB_MODELS) $(TB_RTL) $(TB_FILES) -Mdir $(CURDIR)/$(ECO_TB_DIR)/verilator > $(CURDIR)/$(ECO_TB_DIR)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(CURDIR)/$(ECO_TB_DIR)/build.log; exit 1; }

eco-bench: TB_RUNS = $(ECO_SRC)/tb/runs.txt
eco-bench: $(ECO_TB_BIN)
	$(call tb_run_all,$(ECO_TB_BIN),$(ECO_TB_DIR)/logs,^- )

# The same runs in the four-state simulator, from inside the copy
eco-bench-sim: $(ECO_STAMP)
	@cd $(ECO_SRC) && $(MAKE) --no-print-directory -I $(CURDIR) -f $(CURDIR)/tb/tb.mk bench-sim \
	  BUILD=$(CURDIR)/$(ECO_DIR)/sim TB_RUNS=tb/runs.txt

# Synthesis of the patched copy with the frozen design's script and settings
eco-synth: $(ECO_STAMP)
	@$(STAMP) $(ECO_DIR)/stamps/synth $(ECO_RTL_FILES) $(FLOW_SDC) tools/synth.tcl -- \
	env SYNTH_OUT_DIR=$(ECO_SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=cps_top \
	    CREDIT_BANKS=$(CREDIT_BANKS) SYNTH_RTL_FILES="$(ECO_RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) \
	    SYNTH_MACRO_LIBS="$(MACRO_LIBS)" NUM_CORES=$(FLOW_CORES) \
	flow/run_logged.sh $(ECO_SYNTH_DIR)/synth.log $(SYNTH_RUN)
