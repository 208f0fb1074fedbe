# Alliston-CPS constraints for the layout flow, faster grade

# Times in ps, capacitance in fF, as the ASAP7 libraries give them.
# The flow leaves scan_en free, so that shift paths get hold repair too.
# The sign-off modes func and shift hold it by case analysis.

source /opt/signoff/sdc.tcl

# Fabric clock, 1.25 GHz
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate
set sram_macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
set_timing_derate -early 0.90 -cell_delay $sram_macros
set_timing_derate -late 1.10 -cell_delay $sram_macros

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# Ingress
set ingress_in [get_ports -filter "direction == input" ing*]
set ingress_out [get_ports -filter "direction == output" ing*]
set_input_delay {*}$outside -max 400 $ingress_in
set_input_delay {*}$outside -min 0 $ingress_in
set_output_delay {*}$outside -max 400 $ingress_out
set_output_delay {*}$outside -min 0 $ingress_out

# Push
set push_in [get_ports -filter "direction == input" push*]
set push_out [get_ports -filter "direction == output" push*]
set_input_delay {*}$outside -max 400 $push_in
set_input_delay {*}$outside -min 0 $push_in
set_output_delay {*}$outside -max 400 $push_out
set_output_delay {*}$outside -min 0 $push_out

# Responses
set response_out [get_ports rsp*]
set_output_delay {*}$outside -max 355 $response_out
set_output_delay {*}$outside -min 0 $response_out

# Credit returns, which cross the fabric from the accelerators
set credit_in [get_ports crd*]
set_input_delay {*}$outside -max 490 $credit_in
set_input_delay {*}$outside -min 0 $credit_in

# Reset and scan
set control_in [get_ports {rst_n scan_en scan_in*}]
set control_out [get_ports scan_out*]
set_input_delay {*}$outside -max 400 $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max 400 $control_out
set_output_delay {*}$outside -min 0 $control_out
