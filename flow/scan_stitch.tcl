# Scan chains by clock branch and location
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

# Clock branch of a net: the clock gate or the clock port behind it, through buffers and inverters
proc clock_branch {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Strips through one branch
# The branch is cut into horizontal strips run west and east in turn. A strip is as tall as the flops'
# mean spacing times the square root of 3, which for flops spread evenly gives the least wire.
proc strips {members} {
    set sorted [lsort -integer -index 1 -decreasing $members]
    set count [llength $sorted]
    set xs [lmap member $sorted {lindex $member 0}]
    set width [expr {max(1000, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1000, [lindex $sorted 0 1] - [lindex $sorted end 1])}]
    set strips [expr {max(1, round($height / sqrt(3.0 * $width * $height / $count)))}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $sorted [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
        lappend order {*}[lsort -integer -index 0 [expr {$strip % 2 ? "-increasing" : "-decreasing"}] $part]
    }
    return $order
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Branches one after another
# From the current end of the sequence, the branch whose start or end lies nearest comes next, run
# from that side.
proc branch_sequence {branches position} {
    set runs [lmap members [dict values $branches] {strips $members}]
    set sequence {}
    while {[llength $runs]} {
        set best ""
        for {set index 0} {$index < [llength $runs]} {incr index} {
            set run [lindex $runs $index]
            foreach {reverse end} [list 0 [lindex $run 0] 1 [lindex $run end]] {
                set gap [distance $position $end]
                if {$best eq "" || $gap < $best} {
                    set best $gap
                    set chosen [list $index $reverse]
                }
            }
        }
        lassign $chosen index reverse
        set run [lindex $runs $index]
        if {$reverse} {
            set run [lreverse $run]
        }
        lappend sequence {*}$run
        set position [lindex $run end]
        set runs [lreplace $runs $index $index]
    }
    return $sequence
}

# Scan flops by clock domain and branch
set register_branches {}
set core_branches {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set domain [clock_source $clock_net]
    lassign [$inst getLocation] x y
    switch $domain {
        clk_csr { dict lappend register_branches [clock_branch $clock_net] [list $x $y $inst] }
        clk { dict lappend core_branches [clock_branch $clock_net] [list $x $y $inst] }
        default { utl::error FLW 923 "scan flop [$inst getName] is clocked from $domain" }
    }
}
set register_count [tcl::mathop::+ 0 {*}[lmap members [dict values $register_branches] {llength $members}]]
set core_count [tcl::mathop::+ 0 {*}[lmap members [dict values $core_branches] {llength $members}]]
set total [expr {$register_count + $core_count}]
set shortest [expr {$total / $chain_count}]
if {$register_count >= $shortest} {
    utl::error FLW 926 "$register_count clk_csr flops do not fit one chain of $shortest"
}

# One sequence through every flop
# Chains are cut from one sequence in which each clock branch is a single run, so a chain changes branch
# only where a run ends inside it. A hop between two branches sees the skew between them and the derate
# of both clock paths from the port, which the hold repair in shift pays for in buffers. The clk_csr
# branches come first, from the north-east corner, and hand over to clk flops in the first chain, which
# takes the lock-up latch.
set core [$block getCoreArea]
set start [list [$core xMax] [$core yMax]]
set register_part [branch_sequence $register_branches $start]
if {[llength $register_part] > 0} {
    set start [lrange [lindex $register_part end] 0 1]
}
set sequence [concat $register_part [branch_sequence $core_branches $start]]

# Chains of equal length
# Chains are numbered from north to south by their centre, as their scan ports are on the east edge; the
# crossing chain then moves to its own port (below).
set chains {}
set branch_changes 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members [lrange $sequence $first $last]
    set height [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set head [expr {$chain == 0 ? $register_count : 0}]
    set domain [expr {$head > 0 ? "clk_csr,clk" : "clk"}]
    set previous ""
    foreach member $members {
        set branch [clock_branch [[[lindex $member 2] findITerm CLK] getNet]]
        if {$previous ne "" && $branch ne $previous} { incr branch_changes }
        set previous $branch
    }
    lappend chains [list $height $domain $members $head]
}
set chains [lsort -integer -index 0 -decreasing $chains]

# Scan port of the crossing chain
# The chip times each scan input on the clock of its chain's first flop, so the port that takes the
# crossing chain, the one that starts on clk_csr, is part of the interface: release 1.2 put it on scan
# port SCAN_CROSSING_PORT (4). It keeps that port wherever its centre falls, and the other chains take the
# other ports from north to south.
set crossing_port $::env(SCAN_CROSSING_PORT)
if {![string is integer -strict $crossing_port] || $crossing_port < 0 || $crossing_port >= $chain_count} {
    utl::error FLW 928 "SCAN_CROSSING_PORT $crossing_port is not a scan port from 0 to [expr {$chain_count - 1}]"
}
set crossing [lsearch -exact -not -index 3 $chains 0]
if {$crossing < 0} {
    utl::error FLW 929 "no chain crosses from clk_csr to clk"
}
set chains [linsert [lreplace $chains $crossing $crossing] $crossing_port [lindex $chains $crossing]]
utl::info FLW 930 "The crossing chain, north to south chain $crossing, takes scan port $crossing_port"
utl::info FLW 927 "[dict size $register_branches] clk_csr and [dict size $core_branches] clk branches,\
    $branch_changes scan hops between branches"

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
