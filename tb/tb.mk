# Testbench runs

BUILD ?= build
TB_BUILD := $(BUILD)/tb
TB_TOP := tb
TB_FILES := tb/cps_pins.sv tb/cps_ref_pkg.sv tb/cps_bench_pkg.sv tb/cps_runs_pkg.sv tb/cps_tb.sv
TB_RUNS := tb/runs.txt
TB_PERIOD_NS := 0.888
TB_RTL := $(if $(wildcard rtl/files.f),-f rtl/files.f,rtl/cps_top.sv)
TB_MODELS := $(if $(wildcard rtl/models/models.f),-f rtl/models/models.f)
TB_RTL_DEPS := $(wildcard rtl/*.sv rtl/files.f rtl/models/*)
TB_BIN := $(TB_BUILD)/verilator/V$(TB_TOP)

.PHONY: bench bench-selftest

# Run each line of the run list with $(1) and keep the logs in $(2). A run
# passes when it exits 0, its last line apart from the simulator's own (those
# that match $(3)) is BENCH PASS, and no line says BENCH FAIL.
define tb_run_all
	@mkdir -p $(2); failed=0; total=0; begin=$$(date +%s.%N); \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	  log=$(2)/$$name.log; \
	  total=$$((total + 1)); \
	  start=$$(date +%s.%N); \
	  $(1) $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  last=$$(grep -v '$(3)' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.1f", b - a }'); \
	  printf '%-22s %-4s %5s s  %s\n' "$$name" $$verdict $$seconds "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	  [ $$verdict = FAIL ] && grep -m 3 'BENCH FAIL cycle' $$log | sed 's/^/    /'; \
	done < $(TB_RUNS); \
	seconds=$$(awk -v a=$$begin -v b=$$(date +%s.%N) 'BEGIN { printf "%.1f", b - a }'); \
	echo "runs took $$seconds s"; \
	echo "$$((total - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$total -gt 0 ]
endef

$(TB_BIN): $(TB_FILES) $(TB_RTL_DEPS) tb/tb.mk
	@mkdir -p $(TB_BUILD)
	@echo "building the testbench in Verilator"
	@verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module $(TB_TOP) -j 4 \
	  $(TB_MODELS) $(TB_RTL) $(TB_FILES) -Mdir $(TB_BUILD)/verilator > $(TB_BUILD)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(TB_BUILD)/build.log; exit 1; }

bench: $(TB_BIN)
	$(call tb_run_all,$(TB_BIN),$(TB_BUILD)/logs,^- )

# The reference model's own check, which needs no design
bench-selftest: $(TB_BIN)
	@$(TB_BIN) +test=selftest +period_ns=$(TB_PERIOD_NS) | grep -v '^- '

include tools/sim.mk
