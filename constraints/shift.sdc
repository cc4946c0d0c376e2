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

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Every other port at 40% of the test period
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 1600 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 1600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
