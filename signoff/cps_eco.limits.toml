# Alliston-CPS after the late change, with the same limits as the frozen design

kind = "block"
kit = "asap7"

# Planned size is about 48,000 instances; this is a ceiling at twice that
cells = 96000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power estimates for IR analysis; the credit bank shape is set by the
# project's own configuration (2.0 mW for 64x64, 1.2 mW for 32x46 two-port)
[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_128x64 = 1.5

# Fabric clock, 1.125 GHz rounded down to the picosecond
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Ingress ports
[[timing.port]]
name = "ing*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Push ports
[[timing.port]]
name = "push*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Responses
[[timing.port]]
name = "rsp*"
modes = ["func"]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Credit returns
[[timing.port]]
name = "crd*"
modes = ["func"]
input_ns = [0.0, 0.490]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Clock, reset and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Sustained rate: one line per cycle across both ports
[[goal]]
figure = "bench_line_rate_pct"
min = 100.0

# Outline fixed at RTL freeze: 2:1, the frozen netlist's cells and macros at
# 53% of the core, a die of 327.78 x 163.89 um
[[goal]]
figure = "die_area_um2"
max = 53720.0
