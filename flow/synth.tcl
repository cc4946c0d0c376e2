# Synthesis of cloister_srp with local clock gates
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse and fine generic synthesis, flat
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# Local clock gates
# Every bank of eight or more flops that share an enable gets an ICG in place of its feedback muxes.
# The lane and power groups keep their few enables as muxes, because a gate below their root
# gate would set the depth of the clock tree. clockgate ignores a partial selection, so we
# unmap those enables first. The flops are found from the root gate cells, since flattening
# keeps the submodules' names for those clock nets.
set root_flops {c:u_lane_gate.u_cell c:u_power_gate.u_cell %u %co:+[GCLK] %co:+[C]}
dffunmap -ce-only {*}$root_flops
# clockgate can only tie the test enable low, so we move it onto scan_en right after.
set gate_cell ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)
clockgate -pos $gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 8
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:$gate_cell] {
    connect -port [lindex [split $gate /] end] SE scan_en
}
yosys cd
select -assert-none c:u_lane_gate.u_cell c:u_power_gate.u_cell %u %co:+\[GCLK\] %co:+\[CLK\] t:$gate_cell %i

# Flop names
yosys rename -wire

# Flip-flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic mapping
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
