kind = "block"
kit = "asap7"
cells = 170000

[limits]
ir_drop_pct = 3.0

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 2.0
mode = "func"
workload = "test=workload,seed=1 +pclk_period_ns=10 +period_ns=0.640"
# measurement window of the random schedule
from_ns = 28686.560
to_ns = 29710.560

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.640
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name = "cluster*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "link*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "step_sync"
modes = ["func"]
input_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_packet_fill_pct"
min = 60

[[goal]]
figure = "bench_static_moved_words"
max = 0

[[goal]]
figure = "bench_static_latency_cycles"
max = 6

[[goal]]
figure = "bench_port_words_per_cycle"
min = 1.0

# outline at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 59040

# power at the 1.5625 GHz grade: release 2.0's 260 mW less the fixed macro figures and leakage,
# scaled by the clock ratio, with those added back
[[goal]]
figure = "power_mw"
max = 280
