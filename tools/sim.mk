# Testbench runs in Poppy

TB_SIM_SEED ?= 1
TB_SIM = poppy sim $(TB_MODELS) $(TB_RTL) -timescale 1ns/1ps $(TB_FILES) --top $(TB_TOP) --seed $(TB_SIM_SEED) --threads 1 --build-threads 4 --cache $(TB_BUILD)/poppy/cache

.PHONY: bench-sim

bench-sim:
	@mkdir -p $(TB_BUILD)/poppy/cache
	$(call tb_run_all,$(TB_SIM),$(TB_BUILD)/poppy,^poppy: )
