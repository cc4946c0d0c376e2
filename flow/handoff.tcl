# Hand-off views of one corner: Liberty, and at SS also LEF, netlist, SPEF and SDC
source scripts/open_design.tcl

set corner $::env(HANDOFF_CORNER)
set database $::env(HANDOFF_DATABASE)
set folder $::env(HANDOFF_DIR)
file mkdir $folder
open_design handoff $database $corner

# The sign-off run's extraction of this corner, else the flow's own
set spef build/signoff/cloister_srp/parasitics/$corner.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
    set spef [file rootname $database].spef
}
if {![file exists $spef]} {
    check_fail handoff "no parasitics for $corner"
}

set ::env(SIGNOFF_MODE) func
read_sdc constraints/func.sdc

# The chip's own drivers stand in front of the ports, so the model must not count ours. A sharp
# input edge replaces the SDC's driving cell before the model is written.
set_input_transition 10 [all_inputs]
set_propagated_clock [all_clocks]
read_spef $spef

write_timing_model -library_name cloister_srp_$corner $folder/cloister_srp_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $folder/cloister_srp.lef
    write_verilog $folder/cloister_srp.v
    write_sdc -no_timestamp $folder/cloister_srp_func.sdc
    file copy -force $spef $folder/cloister_srp.spef
}
puts "handoff: wrote the $corner views to $folder"
