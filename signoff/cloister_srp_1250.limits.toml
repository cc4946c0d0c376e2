# Cloister-SRP at 1.25 GHz, the specification's limits for the faster speed grade
# of the hardened block; every requirement not named here is the 1.125 GHz grade's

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
# SRAM power assumed for IR drop scales with the clock: 3.33 mW for each 256x64
# and 5.56 mW for each 256x128 at 1.25 GHz. Sign-off adds these to each macro's
# own Liberty power, 0.129 + 3.3625a mW, where a is the share of the window in
# which its clock runs (1.345 pJ on each edge at 800 ps, and 129 uW of leakage).
# With a of 0.85 or more each macro counts at least its 3.33 mW or 5.56 mW.
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 0.35
macro_mw.fakeram_256x128 = 2.6

# functional clocks, the AXI4-Lite clock divided by two and synchronous
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_csr"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.027]

# scan shift, 250 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# The stream ports keep 445 ps, since the sounding and beamforming units are as
# distant at the new clock. The MAC and AXI4-Lite ports keep their share of the
# period at 1.125 GHz, 36% and 45%.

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
input_ns = [0.0, 0.288]
output_ns = [0.0, 0.288]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# AXI4-Lite slave and its reset, on clk_csr
[[timing.port]]
name = ["csr_*", "rst_csr_n"]
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# core reset, scan ports and clock drivers in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.288]
output_ns = [0.0, 0.288]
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

# the MAC's 10 us budget at 800 ps
[[goal]]
figure = "bench_max_decision_cycles"
max = 12500

# outline of the 1.125 GHz grade, kept: die 219.33 x 138.58 um, core 215.24 x 134.19 um (1.6:1)
[[goal]]
figure = "die_area_um2"
min = 30395
max = 30397
