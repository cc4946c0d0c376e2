`verilator_config

// Only the netlist goes into the power VCD. The testbench's real and event variables stop the
// power tool's VCD reader.
tracing_off -scope "cloister_srp_tb*"
tracing_on -scope "cloister_srp_tb.dut*"
tracing_off -scope "power_dump*"
