# Mission mode of cloister_srp at 1.25 GHz, in ps and fF

# Core clock
create_clock -name clk -period 800 [get_ports clk]

# Register-file clock
# The chip divides clk_csr from clk and delivers each edge within 50 ps of the clk edge at our ports.
create_generated_clock -name clk_csr -source [get_ports clk] -divide_by 2 [get_ports clk_csr]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The window widens the uncertainty of paths between the two clocks by 50 ps each way, so that
# crossings in both directions are closed against either end. A source latency on clk_csr would
# stand in for the latency that its tree gives it, so it is not used.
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
# Held low for sign-off of this mode. The flow leaves it free, so that the chains' shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {snap_tready cand_tready}]

source /opt/signoff/sdc.tcl

# Stream ports
set outside [at_mean_arrival clk]
set stream_inputs [get_ports {snap_tdata* snap_tvalid snap_tlast snap_tdest* cand_tdata* cand_tvalid cand_tlast cand_tdest*}]
set stream_outputs [get_ports {snap_tready cand_tready}]
set_input_delay {*}$outside -max 445 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 445 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Trigger and result ports
set mac_inputs [get_ports {trig_valid trig_data* res_ready}]
set mac_outputs [get_ports {trig_ready res_valid res_data*}]
set_input_delay {*}$outside -max 288 $mac_inputs
set_input_delay {*}$outside -min 0 $mac_inputs
set_output_delay {*}$outside -max 288 $mac_outputs
set_output_delay {*}$outside -min 0 $mac_outputs

# Core reset and scan ports
set core_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 288 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 288 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# AXI4-Lite slave and its reset
set outside [at_mean_arrival clk_csr]
set csr_inputs [get_ports {csr_awvalid csr_awaddr* csr_wvalid csr_wdata* csr_wstrb* csr_bready csr_arvalid csr_araddr* csr_rready rst_csr_n}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bvalid csr_bresp* csr_arready csr_rvalid csr_rdata* csr_rresp*}]
set_input_delay {*}$outside -max 720 $csr_inputs
set_input_delay {*}$outside -min 0 $csr_inputs
set_output_delay {*}$outside -max 720 $csr_outputs
set_output_delay {*}$outside -min 0 $csr_outputs
