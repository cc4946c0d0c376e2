# Bad input for scripts/check_floorplan.py and scripts/scan_shift.py: a stitched database whose crossing
# chain is rewired end to end, so it runs on clk first and the lock-up latch feeds the clk_csr flops.
# Run as CASE_DATABASE=in.odb CASE_CHAINS=scan_chains.txt CASE_OUTPUT=out.odb openroad -exit \
#   tests/cases/scan_crossing_reversed.tcl
read_db $::env(CASE_DATABASE)
set block [ord::get_db_block]

# Crossing chain from the chain record
set members {}
set inside 0
set record [open $::env(CASE_CHAINS)]
while {[gets $record line] >= 0} {
    if {[regexp {^chain (\d+) (\S+)} $line -> number domain]} {
        set inside [expr {$domain eq "clk_csr,clk"}]
        if {$inside} { set index $number }
    } elseif {$inside} {
        lappend members [$block findInst [string trim $line]]
    }
}
close $record
if {![info exists index]} {
    utl::error FLW 942 "no crossing chain in $::env(CASE_CHAINS)"
}

# Scan input of each stage and the net that it drives along the chain
# The latch's net is the one at the next flop, so the hold delay moves with the latch.
set inputs {}
foreach inst $members {
    set pin [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]
    lappend inputs [$inst findITerm $pin]
}
set outputs {}
foreach iterm [lrange $inputs 1 end] { lappend outputs [$iterm getNet] }
lappend outputs [[[lindex $members end] findITerm QN] getNet]
set scan_in_net [[lindex $inputs 0] getNet]

# Load that leads from the last stage to scan_out, through the port buffers
set port [$block findBTerm "scan_out\[$index\]"]
set port_load $port
set net [$port getNet]
while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq [lindex $members end]} break
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        utl::error FLW 943 "scan_out\[$index\] is not reached from the chain's last stage through buffers"
    }
    set port_load [$driver findITerm A]
    set net [$port_load getNet]
}

# Rewire from the last stage back to the first
foreach iterm $inputs { $iterm disconnect }
set count [llength $members]
for {set k [expr {$count - 1}]} {$k >= 0} {incr k -1} {
    set net [expr {$k == $count - 1 ? $scan_in_net : [lindex $outputs [expr {$k + 1}]]}]
    [lindex $inputs $k] connect $net
}
$port_load disconnect
$port_load connect [lindex $outputs 0]
puts "reversed chain $index: $count stages"
write_db $::env(CASE_OUTPUT)
