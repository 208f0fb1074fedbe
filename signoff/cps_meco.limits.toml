# Alliston-CPS faster grade after the metal-only change (drop counters cleared on read), with every limit of the faster grade

kind = "block"
kit = "asap7"

# A ceiling on size, as for the frozen design; the faster grade
# synthesizes to about 82,000 cells
cells = 96000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power estimates for IR analysis: the requirements' figures at
# 1.125 GHz, scaled by 888/800 for the faster clock; four credit banks of
# 64x64 two-port
[power]
macro_mw.fakeram7_64x256 = 3.33
macro_mw.fakeram_256x64 = 2.775
macro_mw.fakeram7_128x64 = 1.665
macro_mw.fakeregfile_64x64 = 2.22

# Fabric clock of the faster grade, 1.25 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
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
