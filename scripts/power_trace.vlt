`verilator_config

// Only the netlist goes into the power VCD. The testbench's real and event variables stop the
// power tool's VCD reader.
tracing_off -file "*/tb/*"
tracing_off -file "*/scripts/power_dump.sv"
