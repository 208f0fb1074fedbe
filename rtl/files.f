rtl/cps_secded_enc.sv
rtl/cps_secded_dec.sv
rtl/cps_decoder.sv
rtl/cps_first_one.sv
rtl/cps_round_robin.sv
rtl/cps_count_ones.sv
rtl/cps_clock_gate.sv
rtl/cps_sram_64x256.sv
rtl/cps_sram_128x64.sv
rtl/cps_sram_256x64.sv
rtl/cps_rf_credit.sv
rtl/cps_reset.sv
rtl/cps_ingress.sv
rtl/cps_staging.sv
rtl/cps_context.sv
rtl/cps_crossbar.sv
rtl/cps_push.sv
rtl/cps_config.sv
rtl/cps_credit_accumulator.sv
rtl/cps_credit_bank.sv
rtl/cps_credit_port.sv
rtl/cps_credit_engine.sv
rtl/cps_top.sv
