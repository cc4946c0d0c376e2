# Constraints of one mode as sign-off reads them, written out whole
source scripts/open_design.tcl

set mode $::env(HANDOFF_MODE)
set folder $::env(HANDOFF_DIR)
open_design handoff $::env(HANDOFF_DATABASE) SS
read_spef $folder/cloister_srp_SS.spef

# The port budgets count from the mean clock arrival, so they are resolved on the built tree at SS
# to a reference register's clock pin. Sign-off picks that register at each corner on its own.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set sdc $folder/cloister_srp_$mode.sdc
write_sdc -no_timestamp $sdc
set source [open $sdc]
set text [read $source]
close $source
set sink [open $sdc w]
puts $sink "# cloister_srp, mode $mode, from constraints/$mode.sdc with the port budgets resolved at SS."
puts $sink "# The reason for each exception is given in that file."
puts -nonewline $sink $text
close $sink

foreach clock {clk clk_csr} {
    puts "handoff: $mode, mean arrival of $clock at SS [format %.1f [mean_clock_arrival $clock]] ps"
}
puts "handoff: $sdc"
