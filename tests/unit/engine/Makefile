# Credit engine unit testbench

ROOT      := $(abspath ../../..)
BUILD_DIR ?= $(ROOT)/build/rtl_engine/unit
VERILATOR ?= verilator
SEED      ?= 1
BANKS     := 2 4 8
TESTS     := one_window one_bank returns clamp saturation config_mode config_size random reset

RTL := $(ROOT)/rtl/cps_credit_engine.sv \
       $(ROOT)/rtl/cps_credit_bank.sv \
       $(ROOT)/rtl/cps_credit_port.sv \
       $(ROOT)/rtl/cps_credit_accumulator.sv \
       $(ROOT)/rtl/cps_rf_credit.sv \
       $(ROOT)/rtl/cps_clock_gate.sv \
       $(ROOT)/rtl/models/fakeregfile_128x64.sv \
       $(ROOT)/rtl/models/fakeregfile_64x64.sv \
       $(ROOT)/rtl/models/fakeregfile_32x46.sv \
       $(ROOT)/rtl/models/ICGx1_ASAP7_75t_R.sv

.PHONY: all $(addprefix run-,$(BANKS))

all: $(addprefix run-,$(BANKS))
	@cat $(foreach banks,$(BANKS),$(BUILD_DIR)/banks$(banks)/results.txt) > $(BUILD_DIR)/results.txt
	@passed=$$(grep -c ' PASS$$' $(BUILD_DIR)/results.txt); \
	failed=$$(grep -vc ' PASS$$' $(BUILD_DIR)/results.txt); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Build one simulator per bank count
$(BUILD_DIR)/banks%/engine_tb: engine_tb.sv $(RTL)
	@mkdir -p $(dir $@)
	@echo "engine: building with $* banks"
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module engine_tb -GCREDIT_BANKS=$* -Mdir $(dir $@) -o engine_tb \
	  engine_tb.sv $(RTL) > $(dir $@)build.log 2>&1 \
	  || { tail -20 $(dir $@)build.log; exit 1; }

# Run every test; a run passes only when its last line is BENCH PASS
$(addprefix run-,$(BANKS)): run-%: $(BUILD_DIR)/banks%/engine_tb
	@rm -f $(BUILD_DIR)/banks$*/results.txt
	@for test in $(TESTS); do \
	  log=$(BUILD_DIR)/banks$*/$$test.log; \
	  timeout 120 $< +test=$$test +seed=$(SEED) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "engine: $* banks, $$test: $$(grep 'responses checked' $$log | sed 's/engine_tb: //') $$verdict" \
	    | tee -a $(BUILD_DIR)/banks$*/results.txt; \
	done
