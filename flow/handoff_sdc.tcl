# Constraints of one mode and speed grade as sign-off reads them, written out whole
source scripts/open_design.tcl

# constraints/func.sdc is the 1.125 GHz grade and func_1250.sdc the 1.25 GHz one, both of mode func.
set name $::env(HANDOFF_CONSTRAINTS)
set mode [regsub {_[0-9]+$} $name ""]
set folder $::env(HANDOFF_DIR)
if {![file exists constraints/$name.sdc]} {
    check_fail handoff "constraints/$name.sdc does not exist"
}
open_design handoff $::env(HANDOFF_DATABASE) SS
read_spef $folder/cloister_srp_SS.spef

# The port budgets count from the mean clock arrival, so they are resolved on the built tree at SS
# to a reference register's clock pin. Sign-off picks that register at each corner on its own.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/$name.sdc

set sdc $folder/cloister_srp_$name.sdc
write_sdc -no_timestamp $sdc
set source [open $sdc]
set text [read $source]
close $source
set period [get_property [get_clocks clk] period]
set sink [open $sdc w]
puts $sink "# cloister_srp, mode $mode with clk at [format %g $period] ps, from constraints/$name.sdc with the port budgets resolved at SS."
puts $sink "# The reason for each exception is given in that file."
puts -nonewline $sink $text
close $sink

foreach clock {clk clk_csr} {
    puts "handoff: $name, mean arrival of $clock at SS [format %.1f [mean_clock_arrival $clock]] ps"
}
puts "handoff: $sdc"
