# Scan shift of cloister_srp at 250 MHz, in ps and fF

# Test clock
# The tester drives the same 4 ns clock into both clock ports. We keep clk_csr as a clock of its own,
# generated from clk, so that the 50 ps window between the two ports stays in the hold checks.
create_clock -name clk -period 4000 [get_ports clk]
create_generated_clock -name clk_csr -source [get_ports clk] -divide_by 1 [get_ports clk_csr]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The window widens the uncertainty of paths between the two clocks by 50 ps each way. A source
# latency on clk_csr would stand in for the latency that its tree gives it, so it is not used.
set_clock_uncertainty -setup 77 -from [get_clocks clk] -to [get_clocks clk_csr]
set_clock_uncertainty -setup 77 -from [get_clocks clk_csr] -to [get_clocks clk]
set_clock_uncertainty -hold 58 -from [get_clocks clk] -to [get_clocks clk_csr]
set_clock_uncertainty -hold 58 -from [get_clocks clk_csr] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Scan enable
# Held high for sign-off of this mode. The flow leaves it free, since OpenSTA passes no clock edge through an
# ICG whose SE pin is held at 1 and would leave every gated register out of hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 1 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Ports on clk, at 40% of the test period
set outside [at_mean_arrival clk]
set csr_inputs [get_ports {csr_* rst_csr_n} -filter "direction == input"]
set csr_outputs [get_ports csr_* -filter "direction == output"]
set clk_inputs [get_ports -filter "direction == input" {snap_* cand_* trig_* res_* rst_n scan_*}]
set clk_outputs [get_ports -filter "direction == output" {snap_* cand_* trig_* res_* scan_*}]
set_input_delay {*}$outside -max 1600 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 1600 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# AXI4-Lite slave and its reset, at 40% of the test period
# In shift the tester drives the same clock into both clock ports, so the chip logic that drives and samples
# these ports runs on the clock that reaches our clk_csr port, as in mission mode. The ports therefore count
# from clk_csr, and the 50 ps window between the clock ports stays on the paths between the two clocks
# inside the block, not on the ports.
set outside [at_mean_arrival clk_csr]
set_input_delay {*}$outside -max 1600 $csr_inputs
set_input_delay {*}$outside -min 0 $csr_inputs
set_output_delay {*}$outside -max 1600 $csr_outputs
set_output_delay {*}$outside -min 0 $csr_outputs
