# Faster grade: the patched sources at 1.25 GHz in the frozen outline

# FAST_SPARES=0 builds release 1.1's faster grade, without spares, in a
# folder of its own, so that it never overwrites the database with spares
FAST_SPARES ?= 1
FAST_DIR     = $(BUILD)/$(if $(filter 0,$(FAST_SPARES)),fast11,fast)
FAST_SRC     = $(FAST_DIR)/src
FAST_STAMP   = $(FAST_DIR)/stamps/src
FAST_PATCHES = $(wildcard eco/fast_*.patch)
FAST_CONFIG  = flow/config_fast.mk
FAST_SETUP   = FLOW_DIR=$(FAST_DIR) FLOW_CONFIG=$(FAST_CONFIG) \
               FLOW_SDC=constraints/cps_fast_flow.sdc FUNC_SDC=constraints/cps_fast_func.sdc \
               RTL_TOP=$(FAST_SRC)/rtl/cps_top.sv \
               CPS_SPARE_PLAN=$(if $(filter 0,$(FAST_SPARES)),,flow/spare_plan.txt) \
               PLACE_INPUTS="flow/resize_pre.tcl flow/spares.tcl flow/spare_plan.txt"

.PHONY: fast-src fast-force

fast-src: $(FAST_STAMP)

# Copy the late change's patched sources and apply the faster grade's
# patches, only when their content has changed. The design file's patch must
# exist; an RTL patch for speed is applied where it exists.
$(FAST_STAMP): eco-src fast-force
	@hash=$$(cat $(ECO_STAMP) $(FAST_PATCHES) flow/fast.mk | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ]; then echo "fast-src: sources unchanged, kept"; exit 0; fi; \
	rm -f $@; rm -rf $(FAST_SRC); mkdir -p $(FAST_SRC) $(dir $@); \
	echo "fast-src: copying $(ECO_SRC) to $(FAST_SRC)"; \
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/design.json $(FAST_SRC)/; \
	sed -i 's#"$(ECO_SRC)/#"$(FAST_SRC)/#g' $(FAST_SRC)/design.json; \
	[ -f eco/fast_design.patch ] || { echo "fast-src: FAIL, no eco/fast_design.patch"; exit 1; }; \
	for part in design rtl; do \
	  patch_file=eco/fast_$$part.patch; \
	  [ -f $$patch_file ] || continue; \
	  echo "fast-src: applying $$patch_file"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(FAST_SRC) < $$patch_file \
	    || { echo "fast-src: FAIL, $$patch_file does not apply"; exit 1; }; \
	done; \
	python3 -m json.tool $(FAST_SRC)/design.json > /dev/null \
	  || { echo "fast-src: FAIL, the copy's design.json does not parse"; exit 1; }; \
	echo $$hash > $@; \
	echo "fast-src: done"

# Any flow target on the faster grade: make fast-place, fast-timing-place,
# fast-gds and so on
fast-%: fast-src fast-force
	@$(MAKE) --no-print-directory $* $(FAST_SETUP) RTL_FILES="$(addprefix $(FAST_SRC)/,$(strip $(file < $(FAST_SRC)/rtl/files.f)))"

fast-force:

# The faster grade's constraints differ from release 1.0's in the clock
# period alone, comments aside; the RTL is the late change's unless
# eco/fast_rtl.patch changes it
FAST_SDC_BASE ?= constraints/cps_flow.sdc
FAST_SDC_NEW  ?= constraints/cps_fast_flow.sdc
.PHONY: fast-checks
fast-checks: fast-src
	@changed=$$(diff <(grep -v '^ *#' $(FAST_SDC_BASE)) <(grep -v '^ *#' $(FAST_SDC_NEW)) | grep '^[<>]'); \
	expected=$$(printf '%s\n' '< create_clock -name clk -period 888 [get_ports clk]' '> create_clock -name clk -period 800 [get_ports clk]'); \
	if [ "$$changed" = "$$expected" ]; then \
	  echo "fast-checks: PASS $(FAST_SDC_NEW) differs from $(FAST_SDC_BASE) in the period alone"; \
	else \
	  echo "fast-checks: FAIL $(FAST_SDC_NEW) differs from $(FAST_SDC_BASE) beyond the period:"; echo "$$changed"; exit 1; \
	fi
	@if diff -rq $(ECO_SRC)/rtl $(FAST_SRC)/rtl > /dev/null; then \
	  echo "fast-checks: PASS the faster grade's RTL equals the late change's patched RTL"; \
	elif [ -f eco/fast_rtl.patch ]; then \
	  echo "fast-checks: note: the faster grade's RTL is changed by eco/fast_rtl.patch and needs its own proof"; \
	else \
	  echo "fast-checks: FAIL the faster grade's RTL differs from the late change's with no patch"; exit 1; \
	fi
