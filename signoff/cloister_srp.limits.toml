# Cloister-SRP, the specification's limits for the hardened block

kind = "block"
kit = "asap7"

# planned 50,000 placed cells, entered at twice that, since synthesis settings
# alone move the count by half; LANES holds the design to its size
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power and IR drop at SS, like every requirement.
# SRAM power assumed for IR drop: 3 mW for each 256x64 and 5 mW for each 256x128.
# Sign-off adds these to each macro's own Liberty power, 0.129 + 3.026a mW, where a
# is the share of the window in which its clock runs (1.345 pJ on each edge at
# 889 ps, and 129 uW of leakage). With a of 0.85 or more each macro counts at
# least its 3 mW or 5 mW.
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 0.3
macro_mw.fakeram_256x128 = 2.3

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_csr"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

# scan shift, 250 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# stream ports from the sounding and beamforming units
[[timing.port]]
name = ["snap_*", "cand_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# MAC trigger and result ports
[[timing.port]]
name = ["trig_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# AXI4-Lite slave and its reset, on clk_csr
[[timing.port]]
name = ["csr_*", "rst_csr_n"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# core reset, scan ports and clock drivers in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# decision latency: 10,240/lanes cycles plus at most 300
[[goal]]
figure = "decision_overhead_cycles"
value = "bench_max_decision_cycles - 10240 / bench_lanes"
max = 300

# the MAC's 10 us budget at 889 ps
[[goal]]
figure = "bench_max_decision_cycles"
max = 11248

# outline fixed at RTL freeze: die 219.33 x 138.58 um, core 215.24 x 134.19 um (1.6:1)
[[goal]]
figure = "die_area_um2"
min = 30395
max = 30397
