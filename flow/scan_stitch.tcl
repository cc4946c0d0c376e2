# Scan chains by location
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Clock source of a net, through buffers, inverters and clock gates
proc clock_source {net} {
    set start [$net getName]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            utl::error FLW 921 "no driver found behind clock net $start"
        }
        set master [$driver getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
            set net [[$driver findITerm A] getNet]
        } else {
            utl::error FLW 922 "clock net $start is driven by [$driver getName]"
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Scan flops by clock domain
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $x $y $inst]
}

# Chains per domain
# Each domain gets its share of the chains, so that every chain is one domain and the lengths stay as
# even as the domains' sizes allow.
set domains [dict keys $flops]
if {[llength $domains] == 1} {
    set shares [list $chain_count]
} elseif {[llength $domains] == 2} {
    set first [llength [dict get $flops [lindex $domains 0]]]
    set second [llength [dict get $flops [lindex $domains 1]]]
    set best ""
    for {set k 1} {$k < $chain_count} {incr k} {
        set lengths [list [expr {double($first) / $k}] [expr {double($second) / ($chain_count - $k)}]]
        set spread [expr {1.0 - [tcl::mathfunc::min {*}$lengths] / [tcl::mathfunc::max {*}$lengths]}]
        if {$best eq "" || $spread < $best} {
            set best $spread
            set shares [list $k [expr {$chain_count - $k}]]
        }
    }
} else {
    utl::error FLW 923 "scan flops in [llength $domains] clock domains: $domains"
}

# Bands and serpentines
# A domain's flops are cut into one horizontal band per chain. A chain runs west along the upper half
# of its band and back east along the lower half, so both its ends lie near the scan pins on the east edge.
set chains {}
foreach domain $domains share $shares {
    set sorted [lsort -integer -index 1 -decreasing [dict get $flops $domain]]
    set total [llength $sorted]
    for {set band 0} {$band < $share} {incr band} {
        set members [lrange $sorted [expr {$band * $total / $share}] [expr {($band + 1) * $total / $share - 1}]]
        set half [expr {[llength $members] / 2}]
        set upper [lsort -integer -index 0 -decreasing [lrange $members 0 [expr {$half - 1}]]]
        set lower [lsort -integer -index 0 -increasing [lrange $members $half end]]
        set height [lindex $members $half 1]
        lappend chains [list $height $domain [concat $upper $lower]]
    }
}
set chains [lsort -integer -index 0 -decreasing $chains]

# Output net of a flop, created where the flop drives nothing
proc output_net {block inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

# Stitching
# The RTL ties scan_out low. We take each port off its tie, remove the tie cells left without a load,
# and drive the port from the chain's last flop. SDFH has only QN, so every stage inverts.
set report [open $::env(SCAN_CHAIN_FILE) w]
set index 0
foreach chain $chains {
    lassign $chain height domain members
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        utl::error FLW 924 "scan port $index missing"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    puts $report "chain $index $domain [llength $members] scan_in\[$index\] scan_out\[$index\] inverting"
    foreach member $members {
        set inst [lindex $member 2]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [output_net $block $inst]
        puts $report "  [$inst getName]"
    }

    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {![string match TIELO* [[[$iterm getInst] getMaster] getName]]} { incr loads }
        }
        if {$loads == 0} {
            foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tie_net
        }
    }
    incr index
}
close $report
utl::info FLW 925 "Stitched $index scan chains"
