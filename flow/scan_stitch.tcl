# Scan chains by location
set db [ord::get_db]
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

# Serpentine through a group of flops
# The chain runs west along the upper half of the group and back east along the lower half, so both
# its ends lie near the scan pins on the east edge.
proc serpentine {members} {
    set sorted [lsort -integer -index 1 -decreasing $members]
    set half [expr {[llength $sorted] / 2}]
    set upper [lsort -integer -index 0 -decreasing [lrange $sorted 0 [expr {$half - 1}]]]
    set lower [lsort -integer -index 0 -increasing [lrange $sorted $half end]]
    return [concat $upper $lower]
}

# Scan flops by clock domain
set flops [dict create clk {} clk_csr {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $domain]} {
        utl::error FLW 923 "scan flop [$inst getName] is clocked from $domain"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $x $y $inst]
}
set register_flops [dict get $flops clk_csr]
set core_flops [dict get $flops clk]
set total [expr {[llength $register_flops] + [llength $core_flops]}]

# Crossing chain
# The clk_csr flops are too few for a chain of their own. They head one chain of the common length,
# and the clk flops nearest the end of their serpentine fill it up behind a lock-up latch.
set chains {}
if {[llength $register_flops] > 0} {
    set length [expr {($total + $chain_count - 1) / $chain_count}]
    set filling [expr {$length - [llength $register_flops]}]
    if {$filling < 1} {
        utl::error FLW 926 "[llength $register_flops] clk_csr flops do not fit one chain of $length"
    }
    set register_part [serpentine $register_flops]
    lassign [lindex $register_part end] end_x end_y
    set by_distance {}
    foreach member $core_flops {
        lassign $member x y
        lappend by_distance [list [expr {abs($x - $end_x) + abs($y - $end_y)}] $member]
    }
    set by_distance [lsort -integer -index 0 $by_distance]
    set core_part {}
    foreach entry [lrange $by_distance 0 [expr {$filling - 1}]] { lappend core_part [lindex $entry 1] }
    set core_flops {}
    foreach entry [lrange $by_distance $filling end] { lappend core_flops [lindex $entry 1] }
    lappend chains [list $end_y clk_csr,clk [concat $register_part [serpentine $core_part]] \
        [llength $register_part]]
    incr chain_count -1
}

# Bands of clk flops
# The other clk flops are cut into one horizontal band per chain.
set sorted [lsort -integer -index 1 -decreasing $core_flops]
set count [llength $sorted]
for {set band 0} {$band < $chain_count} {incr band} {
    set members [lrange $sorted [expr {$band * $count / $chain_count}] \
        [expr {($band + 1) * $count / $chain_count - 1}]]
    set height [lindex $members [expr {[llength $members] / 2}] 1]
    lappend chains [list $height clk [serpentine $members] 0]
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
    lassign $chain height domain members head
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
    set position 0
    foreach member $members {
        set inst [lindex $member 2]

        # Lock-up latch
        # DLLx1 is transparent while CLK is low. It sits on the clock net of the last clk_csr flop, so in
        # shift it holds that flop's bit for half a period past the edge and the 50 ps window between the
        # clock ports cannot race it into the first clk flop.
        if {$head > 0 && $position == $head} {
            set previous [lindex $members [expr {$position - 1}] 2]
            lassign [$previous getLocation] x y
            set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup_latch]
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block scan_lockup]
            [$latch findITerm Q] connect $net
            puts $report "  scan_lockup_latch"

            # Hold delay behind the latch
            # In func the latch opens on the clk_csr falling edge, which is a clk rising edge, so the next
            # SI pin is checked for hold against that same edge with the 58 ps window. At FF it misses by
            # about 35 ps with ideal clocks, and the built tree can put the next flop's clock 50 ps after
            # the latch's. Eight RVT BUFx2 add about 110 ps at FF (13 to 15 ps each into the next one's
            # input, from the kit's FF tables) and about 220 ps at SS, and the path had about 300 ps of
            # setup slack at SS with the 225 ps of the delay cells that stood here before. Those were
            # HB4xp67, which the flow's dont-use list bars, and one list now holds for every stage. The
            # nets into the buffers are dont_touch, which keeps them through the buffer removal of global
            # placement. The buffers and the last net stay free, because hold repair stops with RSZ-3009
            # on a net whose only load is dont_touch, and so that it can add delay there if a tree asks
            # for more.
            set fixed {}
            foreach stage {0 1 2 3 4 5 6 7} {
                set delay [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_lockup_delay_$stage]
                $delay setLocation $x $y
                $delay setPlacementStatus PLACED
                [$delay findITerm A] connect $net
                lappend fixed $net
                set net [odb::dbNet_create $block scan_lockup_$stage]
                [$delay findITerm Y] connect $net
            }
            foreach held $fixed { $held setDoNotTouch 1 }
        }

        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [output_net $block $inst]
        puts $report "  [$inst getName]"
        incr position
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
