# Moldingplane-EQS egress queue scheduler: the specification's limits.
kind = "block"
kit = "asap7"
cells = 52000                   # planned: the requirements give about 52,000 placed cells; the size check allows 1.5 times

[limits]
ir_drop_pct = 3                 # per rail, at SS

[timing]
max_delay_ns = 1.25             # every crossing and asynchronous input, one clk_core period

# Functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "clk_ptp"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.240]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "clk_ptp"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Port budgets hold both ways on each link
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "drop_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ptp_time*"
modes = ["func"]
input_ns = [0.0, 3.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"                # signals on M1 to M7

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x34 = 1.0
macro_mw.fakeram7_256x32 = 1.0

# Throughput and latency from the testbench's workload run
[[goal]]
figure = "bench_accept_per_kcycle"
min = 995

[[goal]]
figure = "bench_issue_per_kcycle"
min = 495

[[goal]]
figure = "bench_latency_cycles"
max = 10

# Outline: the L's bounding box that 54% starting utilization gives (365.688 x 182.790 um)
[[goal]]
figure = "die_area_um2"
max = 66845
