# What-if on a tree-stage database: each clk branch's own mean aimed at the clock's mean
#
# A study, not part of the flow, for the skew that runs/2026-12-24-clock-skew-1.2.rst traces. On a
# database after the tree (4_1_cts.odb) and with the estimate of flow/cts.tcl, it groups the clk sinks
# by the first clock gate above them (the free-running registers form one group) and reads their
# arrival at SS. The target is the mean over the clock's flops at the start (SRAMs left out, as
# sign-off's mean arrival leaves them), so that the clock's mean stays where the flow put it. A group
# whose mean lies more than half a buffer above the target loses the arrival buffers of its head
# (arrival_delay*, flow/post_cts.tcl). A group more than half a buffer below it gets one BUFx12f_R at
# its head a round, for at most six rounds; a group that lost its buffers gets none. It prints each
# group before and after, every sink's spread, and the largest distance of a port register from the
# flops' mean, then legalizes and writes the database to BRANCH_AIM_OUT for scripts/clock_groups.tcl
# (CHECK_TREE_ESTIMATE=1) at each corner. It fails when a sink's path cannot be traced, when a group
# that must move has no head it can use, and when no output is named.
source [file dirname [info script]]/open_design.tcl
source [file dirname [info script]]/clock_paths.tcl

if {![info exists ::env(CHECK_DATABASE)] || ![info exists ::env(BRANCH_AIM_OUT)]} {
    check_fail branch_aim "name the tree-stage database in CHECK_DATABASE and the output in BRANCH_AIM_OUT"
}
set database $::env(CHECK_DATABASE)
open_design branch_aim $database SS
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement

create_clock -name clk -period 889 [get_ports clk]
create_clock -name clk_csr -period 1778 [get_ports clk_csr]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk clk_csr}]
set_propagated_clock [all_clocks]

set half_buffer 10.0
set freed {}
set freed_groups {}
set ports [port_registers]
set block [ord::get_db_block]

# {group {arrivals port_flags heads}} for clk: the group is the first gate's name or (free-running), its
# heads the arrival buffers on the group's paths
proc measure {} {
    global ports
    set groups {}
    foreach sink [clock_sinks branch_aim $ports] {
        lassign $sink clock arrival name path port macro
        if {$clock ne "clk"} continue
        set key "(free-running)"
        set heads {}
        foreach step $path {
            lassign $step inst master
            if {[string match ICG* $master] && $key eq "(free-running)"} {
                set key $inst
            }
            # The rounds put arrival buffers on the gates' outputs and on the free-running loads only.
            if {[string match arrival_delay* $inst]} {
                lappend heads $inst
            }
        }
        dict lappend groups $key [list $arrival $port $macro $heads]
    }
    return $groups
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The mean of every flop, and a line of figures for a measurement
proc figures {groups} {
    set flops {}
    set all {}
    set ports {}
    dict for {key entries} $groups {
        foreach entry $entries {
            lassign $entry arrival port macro
            lappend all $arrival
            if {!$macro} { lappend flops $arrival }
            if {$port} { lappend ports $arrival }
        }
    }
    set flop_mean [mean $flops]
    set port_far [tcl::mathfunc::max {*}[lmap arrival $ports {expr {abs($arrival - $flop_mean)}}]]
    return [list $flop_mean [format "flop mean %.1f ps; every sink %.1f to %.1f ps (%.1f); port registers %.1f to %.1f ps, farthest %.1f ps from the flop mean" \
        $flop_mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
        [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports] $port_far]]
}

proc group_mean {entries} {
    return [mean [lmap entry $entries {lindex $entry 0}]]
}

# A buffer out of its net: its loads move to its input net. The loads are kept by group in freed, so
# that a group without a gate can get a buffer at its head again.
proc bypass {key name} {
    global freed
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        check_fail branch_aim "no instance $name to take out"
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
        if {![$load isInputSignal]} continue
        $load disconnect
        $load connect $input
        dict lappend freed $key [$load getName]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# A buffer at a group's head: on a gate's output, on the free-running group's arrival buffer's output, or
# on the loads that a bypassed arrival buffer of the group drove
proc add_head_buffer {key entries} {
    global freed
    set block [ord::get_db_block]
    if {$key ne "(free-running)"} {
        set net [[$block findInst $key] findITerm GCLK]
        set loads [loads [[$net getNet] getITerms]]
        return [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [[$net getNet] getName] \
            -location [centre $loads] -buffer_name branch_aim -net_name branch_aimed]
    }
    if {[dict exists $freed $key]} {
        set loads [lmap name [dict get $freed $key] {$block findITerm $name}]
        set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [lmap iterm $loads {sta::find_pin [$iterm getName]}] \
            -location [centre $loads] -buffer_name branch_aim -net_name branch_aimed]
        dict unset freed $key
        return $buffer
    }
    set heads [lsort -unique [concat {*}[lmap entry $entries {lindex $entry 3}]]]
    if {[llength $heads] != 1} {
        check_fail branch_aim "the free-running group has [llength $heads] arrival buffers and no bypassed loads"
    }
    set net [[$block findInst [lindex $heads 0]] findITerm Y]
    set loads [loads [[$net getNet] getITerms]]
    return [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [[$net getNet] getName] \
        -location [centre $loads] -buffer_name branch_aim -net_name branch_aimed]
}

proc loads {iterms} {
    return [lmap iterm $iterms {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc centre {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[mean $xs] / 1000.0}] [expr {[mean $ys] / 1000.0}]]
}

set start [measure]
lassign [figures $start] target line
puts [format "branch_aim: database %s, SS, estimate as in flow/cts.tcl; target %.1f ps" $database $target]
puts "branch_aim: before: $line"
dict for {key entries} $start {
    puts [format "branch_aim:   %-22s %5d sinks, mean %.1f ps, arrival buffers %s" $key [llength $entries] \
        [group_mean $entries] [lsort -unique [concat {*}[lmap entry $entries {lindex $entry 3}]]]]
}

# Groups above the target lose their arrival buffers.
set removed {}
dict for {key entries} $start {
    set offset [expr {[group_mean $entries] - $target}]
    if {$offset <= $half_buffer} continue
    set heads [lsort -unique [concat {*}[lmap entry $entries {lindex $entry 3}]]]
    if {![llength $heads]} {
        check_fail branch_aim [format "%s lies %.1f ps above the target and has no arrival buffer" $key $offset]
    }
    foreach name $heads {
        bypass $key $name
        lappend removed $name
    }
    dict set freed_groups $key 1
}
estimate_parasitics -placement
puts "branch_aim: took out [llength $removed] arrival buffers: [join $removed { }]"

# Groups below the target get a buffer at their head a round.
set added {}
for {set round 0} {$round < 6} {incr round} {
    set groups [measure]
    set low {}
    dict for {key entries} $groups {
        # A group that lost its arrival buffer moves no further.
        if {[dict exists $freed_groups $key]} continue
        if {[group_mean $entries] < $target - $half_buffer} { lappend low $key }
    }
    if {![llength $low]} break
    foreach key $low {
        set buffer [add_head_buffer $key [dict get $groups $key]]
        lappend added [list $key [get_full_name $buffer]]
    }
    estimate_parasitics -placement
}
puts "branch_aim: put in [llength $added] buffers in [expr {$round}] rounds"

detailed_placement
estimate_parasitics -placement
set end [measure]
lassign [figures $end] mean line
puts "branch_aim: after: $line"
puts "branch_aim: group             sinks   before    after   (ps, mean)   buffers added"
dict for {key entries} $start {
    set count [llength [lmap item $added {expr {[lindex $item 0] eq $key ? 1 : [continue]}}]]
    puts [format "branch_aim: %-22s %5d  %7.1f  %7.1f   %d" $key [llength $entries] [group_mean $entries] \
        [group_mean [dict get $end $key]] $count]
}
write_db $::env(BRANCH_AIM_OUT)
puts "branch_aim: wrote $::env(BRANCH_AIM_OUT)"
