# Nets of the tree below a net, through the tree's buffers, each with its driver's location
proc clock_tree_nets {net} {
    set nets {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            lassign [$inst getLocation] x y
            lappend nets [list $net $x $y]
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            # The tree builder's dummy loads drive nothing.
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend nets {*}[clock_tree_nets $output]
            }
        }
    }
    return $nets
}

# Clock arrival of a pin at the slow corner, in ps
proc slow_arrival {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    return [sta::time_sta_ui [dict get $arrivals clk slow]]
}

set block [ord::get_db_block]
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Leaf buffers beside their registers
# The tree builder left some leaf buffers 30 to 40 um from their registers. Those leaf wires cost up to
# 90 ps at global route, where estimated wires had shown little, so we move each such buffer to the
# centre of its loads and leave legalization to the detailed placer below.
proc clock_nets_below {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set output [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
        } else {
            continue
        }
        if {$output ne "NULL"} {
            lappend nets {*}[clock_nets_below $output]
        }
    }
    return $nets
}

set moved 0
foreach port {clk clk_csr} {
    foreach net [clock_nets_below [[$block findBTerm $port] getNet]] {
        set driver NULL
        set sum_x 0
        set sum_y 0
        set loads 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr loads
            }
        }
        if {$driver eq "NULL" || $loads == 0 || ![string match BUF* [[$driver getMaster] getName]]} continue
        set centre_x [expr {$sum_x / $loads}]
        set centre_y [expr {$sum_y / $loads}]
        lassign [$driver getLocation] x y
        if {abs($x - $centre_x) + abs($y - $centre_y) > 12000} {
            $driver setLocation $centre_x $centre_y
            incr moved
        }
    }
}
detailed_placement
utl::info FLW 947 "moved $moved leaf buffers to their registers"

# Reset near the root
# rst_n reaches the root gates' enable NANDs and the trig_ready AND from a port buffer that the placer put
# by the sequencer, 80 um west of the pin, and those paths missed. We feed their reset pins from the
# port through buffers of their own, placed at the pin. Parasitics are estimated again between the
# reconnection and the buffers, or the buffering stops at EST-0104.
proc buffered_source {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc buffered_driver {net} {
    set driver [driver_of $net]
    while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        set driver [driver_of [[$driver findITerm A] getNet]]
    }
    return $driver
}

set reset_net [[$block findBTerm rst_n] getNet]
set reset_x [expr {[[[$block findBTerm rst_n] getBBox] xMin] / 1000.0}]
set reset_y [expr {[[$block getCoreArea] yMax] / 1000.0 - 1.0}]
set ready_gate [buffered_driver [[$block findBTerm trig_ready] getNet]]
set enable_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        lappend enable_gates [driver_of [[$inst findITerm ENA] getNet]]
    }
}
set reset_pins {}
foreach {name gates} [list trig_ready [list $ready_gate] root_enable $enable_gates] {
    set pins {}
    foreach gate $gates {
        if {$gate eq "NULL"} continue
        foreach input [$gate getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {[$input getNet] ne $reset_net && [buffered_source [$input getNet]] eq $reset_net} {
                $input disconnect
                $input connect $reset_net
                lappend pins [$input getName]
            }
        }
    }
    dict set reset_pins $name $pins
}
estimate_parasitics -placement
dict for {name pins} $reset_pins {
    if {![llength $pins]} continue
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [lmap pin $pins {sta::find_pin $pin}] \
        -location [list $reset_x $reset_y] -buffer_name reset_$name
    utl::info FLW 945 "[llength $pins] reset pins of $name take rst_n from the port"
}

# SRAM clock pins onto the register tree
# Every net of the tree below an SRAM's own gate carries its clock. Each SRAM joins the trunk net, one
# that drives only tree cells, whose driver stands nearest its clock pin, through a buffer of its own
# beside the pin. Buffers there then bring it to the registers' mean arrival, so that the SRAM is clocked
# with its port registers.
# The global router keeps only nets without a register pin on the clock layers, and it counts an SRAM's
# clock pin as one. An SRAM on a leaf net took that leaf down to M2 to M4 for up to 60 um around the
# macros, which broke the clock slew limit once extracted.
# An SRAM hung here earlier still counts, since its tap buffer below takes it off the net. Otherwise
# each SRAM would use up a trunk net, and a small SRAM branch has fewer trunk nets than nine.
proc trunk_net {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![$master isBlock] && ![regexp {^(BUF|INV|ICG)} [$master getName]]} {
            return 0
        }
    }
    return 1
}

global sram_clock_nets
set sram_pins {}
dict for {name net_name} $sram_clock_nets {
    set inst [$block findInst $name]
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach candidate [clock_tree_nets [$block findNet $net_name]] {
        lassign $candidate net x y
        if {![trunk_net $net]} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $net
        }
    }
    if {$best eq ""} {
        utl::error FLW 946 "no trunk net of the SRAM branch for $name"
    }
    $iterm connect $nearest
    set box [$inst getBBox]
    set side [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -2.0 : 1.0}]
    lappend sram_pins [list $name [expr {$pin_x / 1000.0 + $side}] [expr {$pin_y / 1000.0}]]
    utl::info FLW 941 "$name clocked from [$nearest getName], [format %.1f [expr {$best / 1000.0}]] um away"
}

estimate_parasitics -placement
foreach sram $sram_pins {
    lassign $sram name x y
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [list [sta::find_pin "$name/clk"]] -location [list $x $y] \
        -buffer_name sram_clock_tap -net_name sram_clock_tapped
}

estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
foreach sram $sram_pins {
    lassign $sram name x y
    set pin [sta::find_pin "$name/clk"]
    for {set stage 0} {$stage < 8} {incr stage} {
        set arrival [slow_arrival $pin]
        if {$arrival > $mean - 12} break
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] -location [list $x $y] \
            -buffer_name sram_clock_delay -net_name sram_clock_delayed
        estimate_parasitics -placement
    }
    utl::info FLW 944 [format "%s clock arrives %.1f ps from the mean after %d buffers" $name [expr {$arrival - $mean}] $stage]
}

# Long leaf wires
# A leaf that spans 90 um or more read 15 ps slower once routed than its estimate, and sign-off allows
# 60 ps of clock slew at TT. Registers whose estimated clock slew exceeds 42 ps at the slow corner are
# grouped within 15 um of each other, and each group gets a buffer of its own at its centre.
set split_nets 0
set split_pins 0
foreach port {clk clk_csr} {
    foreach net [clock_nets_below [[$block findBTerm $port] getNet]] {
        set slow {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [regexp {^(BUF|INV|HB)} [$master getName]]} continue
            set pin [sta::find_pin [$iterm getName]]
            if {[get_property $pin slew_max_rise] > 42} {
                lassign [$iterm getAvgXY] found x y
                lappend slow [list $pin $x $y]
            }
        }
        set groups {}
        foreach entry $slow {
            lassign $entry pin x y
            set placed 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index 0] first_pin first_x first_y
                if {abs($x - $first_x) + abs($y - $first_y) <= 15000} {
                    lset groups $index end+1 $entry
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $entry]
            }
        }
        foreach group $groups {
            set pins [lmap entry $group {lindex $entry 0}]
            set centre_x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group] / 1000.0}]
            set centre_y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group] / 1000.0}]
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $pins -location [list $centre_x $centre_y] \
                -buffer_name clock_leaf_split -net_name clock_leaf_split
            incr split_pins [llength $pins]
        }
        if {[llength $groups]} {
            incr split_nets
        }
    }
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 949 "$split_pins clock pins on $split_nets nets moved to buffers of their own"

# Balancing delay below the gates
# The tree builder balances the gates' trees with delay buffers above the gates, where they toggle in
# idle: on the first 1.2 tree 8 of clk's 10 gates stood 1 to 6 buffers deeper than the shallowest. Each
# gate moves up its own path from the port to the depth of the shallowest gate, and as many buffers of
# the master that it left go onto its output, so its registers keep their arrival while those buffers
# stop with the gate. Buffers and the tree builder's dummy loads that are left with nothing to drive go.
proc gate_paths {net path} {
    set paths {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend paths [list $inst $path]
        } elseif {[string match BUF* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend paths {*}[gate_paths $output [concat $path [list $inst]]]
            }
        }
    }
    return $paths
}

# A load that drives nothing: the tree builder's dummy loads, and buffers whose loads all drive nothing
proc dead_load {inst} {
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [live_loads [$iterm getNet]] > 0} {
            return 0
        }
    }
    return 1
}

proc live_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dead_load [$iterm getInst]]} {
            incr loads
        }
    }
    return $loads
}

proc remove_idle_buffer {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set output [$iterm getNet]
        foreach load [$output getITerms] {
            if {[$load isInputSignal]} {
                remove_idle_buffer [$load getInst]
            }
        }
        odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $inst
}

global branch_gates
set branch_gates {}
set moves {}
set trunk {}
foreach port {clk clk_csr} {
    set paths [gate_paths [[$block findBTerm $port] getNet] {}]
    set shallowest [tcl::mathfunc::min {*}[lmap entry $paths {llength [lindex $entry 1]}]]
    foreach entry $paths {
        lassign $entry gate path
        foreach inst $path {
            if {[lsearch -exact $trunk [$inst getName]] < 0} { lappend trunk [$inst getName] }
        }
        set excess [lrange $path $shallowest end]
        if {[llength $excess]} {
            set clock_pin [$gate findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect [[[lindex $excess 0] findITerm A] getNet]
            lappend moves [list $gate [lmap inst $excess {[$inst getMaster] getName}]]
        }
        dict lappend branch_gates $port [$gate getName]
    }
}
# The timer's parasitics must be estimated again after a reconnection, or insert_buffer stops (EST-0104).
estimate_parasitics -placement
set moved_buffers 0
foreach move $moves {
    lassign $move gate masters
    lassign [$gate getLocation] x y
    foreach master $masters {
        insert_buffer -buffer_cell $master -net [[[$gate findITerm GCLK] getNet] getName] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 - 0.27}]] -buffer_name gate_balance \
            -net_name gate_balanced
        incr moved_buffers
    }
}
# The tree builder's buffers above the gates that now drive nothing, with their dummy loads
set removed 0
foreach name [lreverse $trunk] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [dead_load $inst]} {
        remove_idle_buffer $inst
        incr removed
    }
}
set moved_gates [llength $moves]
estimate_parasitics -placement
utl::info FLW 950 "$moved_gates gates moved up their paths with $moved_buffers buffers below them,\
    $removed buffers above the gates removed"

# Branches of each clock
# A branch is a gate's output, or on a trunk net the loads that lead to no gate, which are the free-running
# registers' tree. A free-running branch's head is the input of its first buffer that fans out, so the
# delay that it gets stands near its own registers. Each head is {name kind value}: a gate's name with its
# output net, or the name of the trunk net's driver with the head's pins.
proc branch_heads {port} {
    global branch_gates
    set block [ord::get_db_block]
    set heads {}
    foreach name [dict get $branch_gates $port] {
        lappend heads [list $name net [[[$block findInst $name] findITerm GCLK] getNet]]
    }
    # Trunk nets are those on a path from the port to a gate.
    set port_net [[$block findBTerm $port] getNet]
    set trunk_nets [dict create [$port_net getName] [list $port_net $port]]
    foreach entry [gate_paths $port_net {}] {
        foreach inst [lindex $entry 1] {
            set net [[$inst findITerm Y] getNet]
            dict set trunk_nets [$net getName] [list $net [$inst getName]]
        }
    }
    foreach name [lsort [dict keys $trunk_nets]] {
        lassign [dict get $trunk_nets $name] net driver
        set pins {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master] || [dead_load $inst]} continue
            if {[string match BUF* $master] && [dict exists $trunk_nets [[[$inst findITerm Y] getNet] getName]]} continue
            lappend pins $iterm
        }
        if {![llength $pins]} continue
        set first [[lindex $pins 0] getInst]
        while {[llength $pins] == 1 && [string match BUF* [[$first getMaster] getName]]} {
            set loads [lmap iterm [input_iterms [buffer_output $first]] {expr {[dead_load [$iterm getInst]] ? [continue] : $iterm}}]
            if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
            set pins $loads
            set first [[lindex $pins 0] getInst]
        }
        lappend heads [list "$driver free-running" pins [lmap iterm $pins {sta::find_pin [$iterm getName]}]]
    }
    return $heads
}

proc input_iterms {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc buffer_output {inst} {
    return [[$inst findITerm Y] getNet]
}

# Registers below a list of clock pins, by instance name; SRAMs are left out, as from the mean arrival
proc head_registers {iterms} {
    set registers {}
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[string match ICG* [$master getName]]} {
            set output [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            set output [buffer_output $inst]
        } else {
            if {[$master isSequential]} {
                lappend registers [$inst getName]
            }
            continue
        }
        if {$output ne "NULL"} {
            lappend registers {*}[head_registers [input_iterms $output]]
        }
    }
    return $registers
}

proc head_iterms {head} {
    lassign $head name kind value
    if {$kind eq "net"} {
        return [input_iterms $value]
    }
    return [lmap pin $value {sta::sta_to_db_pin $pin}]
}

# The centre of a branch head's loads, where its new buffer goes
proc branch_location {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $insts]
    return [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]]
}

# One buffer of a master at a branch head; returns its name
proc head_buffer {head master} {
    lassign $head name kind value
    set loads [lmap iterm [head_iterms $head] {$iterm getInst}]
    if {$kind eq "net"} {
        set buffer [insert_buffer -buffer_cell $master -net [$value getName] \
            -location [branch_location $loads] -buffer_name arrival_delay -net_name arrival_delayed]
    } else {
        set buffer [insert_buffer -buffer_cell $master -load_pins $value \
            -location [branch_location $loads] -buffer_name arrival_delay -net_name arrival_delayed]
    }
    return [get_full_name $buffer]
}

# Free-running branches near their registers
# The tree builder pads each free-running branch with a chain of BUFx24 from the clock entry to the
# branch's first fan-out, and every one of them toggles in idle. We keep the chain's first buffer, which
# drives the wire from the entry, take the rest out with the branch's dummy loads, and give each buffer of
# the branch the smallest master whose loads see at most 40 ps of slew at the slow corner. The arrival
# rounds below then pad the branch with small buffers at its first fan-out, near its registers.
proc live_buffers {net} {
    set buffers {}
    foreach iterm [input_iterms $net] {
        set inst [$iterm getInst]
        if {![dead_load $inst] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers $inst
        }
    }
    return $buffers
}

# The buffers below a net, deepest first
proc branch_buffers {net} {
    set found {}
    foreach inst [live_buffers $net] {
        set output [buffer_output $inst]
        if {$output ne "NULL"} {
            lappend found {*}[branch_buffers $output]
        }
        lappend found $inst
    }
    return $found
}

proc slowest_load_slew {inst} {
    set slew 0.0
    foreach iterm [input_iterms [buffer_output $inst]] {
        set slew [expr {max($slew, [get_property [sta::find_pin [$iterm getName]] slew_max_rise])}]
    }
    return $slew
}

set chain_removed 0
set dummies_removed 0
set sized {}
foreach port {clk clk_csr} {
    foreach head [branch_heads $port] {
        lassign $head name kind value
        if {$kind ne "pins"} continue
        set root [[sta::sta_to_db_pin [lindex $value 0]] getInst]
        if {[llength $value] != 1 || ![string match BUF* [[$root getMaster] getName]]} {
            utl::warn FLW 955 "$name branch of $port does not start with one buffer and keeps its tree"
            continue
        }

        # The chain above the first fan-out, up to the trunk net
        set chain {}
        set iterm [sta::sta_to_db_pin [lindex $value 0]]
        while 1 {
            set driver [driver_of [$iterm getNet]]
            if {$driver eq "NULL" || [live_loads [$iterm getNet]] != 1} break
            lappend chain $driver
            set iterm [$driver findITerm A]
        }
        set entry [lindex $chain end]
        foreach inst [lrange $chain 0 end-1] {
            set input [[$inst findITerm A] getNet]
            set root_input [$root findITerm A]
            $root_input disconnect
            $root_input connect $input
            remove_idle_buffer $inst
            incr chain_removed
        }

        # Dummy loads
        set buffers [concat [branch_buffers [buffer_output $root]] [list $root]]
        if {$entry ne ""} {
            lappend buffers $entry
        }
        foreach inst $buffers {
            foreach iterm [input_iterms [buffer_output $inst]] {
                set load [$iterm getInst]
                if {[regexp {^(INV|BUF)} [[$load getMaster] getName]] && [dead_load $load]} {
                    remove_idle_buffer $load
                    incr dummies_removed
                }
            }
        }
        estimate_parasitics -placement

        # Smallest masters, from the registers up
        foreach inst $buffers {
            set original [[$inst getMaster] getName]
            foreach master {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                estimate_parasitics -placement
                if {[slowest_load_slew $inst] <= 40.0} break
            }
            dict incr sized "$original to [[$inst getMaster] getName]"
        }
    }
}
estimate_parasitics -placement
utl::info FLW 954 "free-running branches: $chain_removed chain buffers and $dummies_removed dummy loads removed,\
    buffers sized [join [lmap {change count} $sized {expr {"$count $change"}}] {, }]"

# Clock arrival of each branch
# The chip times against 1.1's mean arrivals (doc/integration.rst, sign-off's clock_arrival figures):
# clk 270.2 ps at SS and 179.6 ps at FF, clk_csr 287.8 and 175.9. Port budgets count from the mean of a
# clock's registers, and the tree builder balances one gated branch against another only coarsely (the
# snapshot data capture branch of 1.2 came 21.7 ps early), so every branch is aimed at 1.1's arrival on its
# own, which also puts the clock's mean there. The flow's estimate at this stage read 6.0 ps (clk) and
# 2.5 ps (clk_csr) above sign-off at SS and 2.4 and 0.9 ps above it at FF on the first 1.2 database, which
# the aims allow for.

# Registers on port paths, by instance name: the walk from each input port forward and from each output
# port back through the logic, which stops at registers, clock gates and SRAMs. The clock and scan ports
# are left out.
proc port_registers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name in {clk clk_csr scan_en} || [string match scan_* $name] || [$bterm getNet] eq "NULL"} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list [$bterm getNet]]
        set seen [dict create [[$bterm getNet] getName] 1]
        while {[llength $nets]} {
            set net [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            foreach iterm [$net getITerms] {
                if {$forward == [$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG|fakeram)} [[$inst getMaster] getName]]} {
                    dict set found [$inst getName] 1
                    continue
                }
                foreach next [$inst getITerms] {
                    if {$forward != [$next isOutputSignal] || [$next getSigType] ne "SIGNAL" || [$next getNet] eq "NULL"} continue
                    if {[dict exists $seen [[$next getNet] getName]]} continue
                    dict set seen [[$next getNet] getName] 1
                    lappend nets [$next getNet]
                }
            }
        }
    }
    return $found
}

# Errors of every branch and of each clock's mean against 1.1's arrival, {slow fast} in ps, keyed by
# branch name and by clock. A branch that holds registers on port paths is measured by the middle of
# their earliest and latest arrival, since sign-off holds each of them to the clock's mean (40 ps at
# 800 ps) and some branches spread them over 40 ps; any other branch by its mean. The registers'
# arrivals are midway between early and late, as sign-off's mean arrival takes them, and the search
# stops at the deepest clock pin.
proc arrival_errors {heads ports} {
    set aims {clk {slow 270.2 fast 179.6} clk_csr {slow 287.8 fast 175.9}}
    set offsets {clk {slow -6.0 fast -2.4} clk_csr {slow -2.5 fast -0.9}}
    set pins {}
    set deepest ""
    set level -1
    foreach pin [sta::all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        if {[$vertex level] > $level} {
            set level [$vertex level]
            set deepest $pin
        }
        dict set pins [[[sta::sta_to_db_pin $pin] getInst] getName] $vertex
    }
    get_property $deepest arrival_max_rise

    set errors {}
    set clock_sums {}
    foreach port {clk clk_csr} {
        foreach head [dict get $heads $port] {
            set sums {slow 0.0 fast 0.0}
            set count 0
            set ends {}
            foreach register [head_registers [head_iterms $head]] {
                if {![dict exists $pins $register]} {
                    utl::error FLW 956 "$register below [lindex $head 0] has no clock pin in the timer"
                }
                set vertex [dict get $pins $register]
                set edge [::clock_arrival::active_edge $vertex]
                if {$edge eq ""} continue
                set arrivals [::clock_arrival::at_vertex $vertex $edge]
                foreach corner {slow fast} {
                    set arrival [dict get $arrivals $port $corner]
                    dict set sums $corner [expr {[dict get $sums $corner] + $arrival}]
                    if {[dict exists $ports $register]} {
                        dict lappend ends $corner $arrival
                    }
                }
                incr count
            }
            if {!$count} continue
            set middles {}
            foreach corner {slow fast} {
                if {[dict exists $ends $corner]} {
                    set values [dict get $ends $corner]
                    dict set middles $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
                } else {
                    dict set middles $corner [expr {[dict get $sums $corner] / $count}]
                }
            }
            dict set errors [lindex $head 0] [lmap corner {slow fast} {expr {[sta::time_sta_ui \
                [dict get $middles $corner]] + [dict get $offsets $port $corner] - [dict get $aims $port $corner]}}]
            dict lappend clock_sums $port [list $count [dict get $sums slow] [dict get $sums fast]]
        }
        set count [tcl::mathop::+ {*}[lmap entry [dict get $clock_sums $port] {lindex $entry 0}]]
        dict set errors $port [lmap corner {slow fast} index {1 2} {expr {[sta::time_sta_ui [expr {[tcl::mathop::+ \
            {*}[lmap entry [dict get $clock_sums $port] {lindex $entry $index}]] / $count}]] \
            + [dict get $offsets $port $corner] - [dict get $aims $port $corner]}}]
    }
    return $errors
}

proc worst_error {errors} {
    return [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
}

proc all_heads {} {
    return [dict create clk [branch_heads clk] clk_csr [branch_heads clk_csr]]
}

# Each round tries one buffer of each of three masters at every head and measures what it adds to each
# branch at SS and FF. Each branch then takes the mix of up to six buffers of each master whose predicted
# errors come nearest to 6% short of 1.1's arrival at both corners, with the fewest large buffers within
# 1 ps of that, if the mix brings its larger error down by 0.5 ps or more. The rounds stop when no branch
# moves. A branch can only be delayed, and a stack of buffers adds a few percent more or less than the sum
# of single ones, so each round aims short and leaves the rest to the next, which measures the stack. The
# masters' delays scale differently from SS to FF (RVT the most, SLVT the least), which lets a branch meet
# 1.1's ratio of SS to FF arrival. Gated branches take large buffers, which switch only while their gate is
# open. Free-running branches take small SLVT buffers, and BUFx12f_SL where the branch needs more delay at
# FF than small ones give.
set masters {net {BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL} \
    pins {BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}}
set ports [port_registers]
set errors [arrival_errors [all_heads] $ports]
set added {}
for {set round 0} {$round < 12} {incr round} {
    set steps {}
    foreach trial {0 1 2} {
        set names {}
        dict for {port heads} [all_heads] {
            foreach head $heads {
                lappend names [head_buffer $head [lindex [dict get $masters [lindex $head 1]] $trial]]
            }
        }
        if {![llength $names]} {
            utl::error FLW 952 "no branch heads below the clock ports"
        }
        estimate_parasitics -placement
        dict for {name error} [arrival_errors [all_heads] $ports] {
            dict set steps $name $trial [lmap after $error before [dict get $errors $name] {expr {$after - $before}}]
        }
        remove_buffers {*}$names
        estimate_parasitics -placement
    }

    set chosen {}
    dict for {port heads} [all_heads] {
        foreach head $heads {
            set name [lindex $head 0]
            if {![dict exists $errors $name]} continue
            set aim [lmap error [dict get $errors $name] {expr {0.06 * $error}}]
            set options {}
            for {set combination 1} {$combination < 343} {incr combination} {
                set counts [list [expr {$combination % 7}] [expr {$combination / 7 % 7}] [expr {$combination / 49}]]
                set predicted [dict get $errors $name]
                foreach count $counts trial {0 1 2} {
                    set predicted [lmap error $predicted step [dict get $steps $name $trial] {expr {$error + $count * $step}}]
                }
                set short [lmap error $predicted target $aim {expr {$error - $target}}]
                lappend options [list [worst_error $short] [lindex $counts 2] [tcl::mathop::+ {*}$counts] $counts \
                    [worst_error $predicted]]
            }
            set least [lindex [lsort -real -index 0 $options] 0 0]
            set near [lmap option $options {expr {[lindex $option 0] <= $least + 1.0 ? $option : [continue]}}]
            set best [lindex [lsort -integer -index 1 [lsort -integer -index 2 [lsort -real -index 0 $near]]] 0]
            if {[lindex $best 4] < [worst_error [dict get $errors $name]] - 0.5} {
                lappend chosen [list $head [lindex $best 3]]
            }
        }
    }
    if {![llength $chosen]} break
    foreach choice $chosen {
        lassign $choice head counts
        set name [lindex $head 0]
        set list {}
        foreach count $counts master [dict get $masters [lindex $head 1]] {
            for {set index 0} {$index < $count} {incr index} {
                head_buffer $head $master
            }
            if {$count} {
                lappend list "$count $master"
                dict lappend added $name "$count $master"
            }
        }
        utl::info FLW 951 [format "round %d: %s at %s, which was %.1f ps at SS and %.1f ps at FF from 1.1's (%s per buffer)" \
            $round [join $list ", "] $name {*}[dict get $errors $name] \
            [join [lmap trial {0 1 2} {format %.1f/%.1f {*}[dict get $steps $name $trial]}] ", "]]
    }
    estimate_parasitics -placement
    set errors [arrival_errors [all_heads] $ports]
}
dict for {port heads} [all_heads] {
    foreach head $heads {
        set name [lindex $head 0]
        if {![dict exists $errors $name]} continue
        set buffers [expr {[dict exists $added $name] ? [join [dict get $added $name] ", "] : "none"}]
        set registers [head_registers [head_iterms $head]]
        set on_ports [llength [lmap register $registers {expr {[dict exists $ports $register] ? 1 : [continue]}}]]
        utl::info FLW 953 [format "%s branch %s: %d registers, %d on port paths, %.1f ps at SS and %.1f ps at FF from 1.1's (buffers: %s)" \
            $port $name [llength $registers] $on_ports {*}[dict get $errors $name] $buffers]
    }
    utl::info FLW 943 [format "%s after %d rounds: mean %.1f ps at SS and %.1f ps at FF from 1.1's, estimated" \
        $port $round {*}[dict get $errors $port]]
}
detailed_placement
estimate_parasitics -placement

# Trunk rule
# Nets of the tree that drive other tree cells get double spacing on M4 to M7, where the trunks run.
# Leaf nets keep the default rule, so that pin access at the registers stays easy. A double width left
# Rect Only markers where the trunks meet vias, which the detailed router could not clear.
proc clock_trunk_nets {net} {
    set trunks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set output [$inst findITerm Y]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [$inst findITerm GCLK]
        } else {
            continue
        }
        if {[lsearch -exact $trunks $net] < 0} {
            lappend trunks $net
        }
        # The tree builder's dummy loads drive nothing.
        if {[$output getNet] ne "NULL"} {
            lappend trunks {*}[clock_trunk_nets [$output getNet]]
        }
    }
    return $trunks
}

create_ndr -name clock_trunk -spacing {M1:M3 *1 M4:M7 *2 M8:Pad *1} -width {M1:Pad *1}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunks [concat [clock_trunk_nets [[$block findBTerm clk] getNet]] [clock_trunk_nets [[$block findBTerm clk_csr] getNet]]]
foreach net $trunks {
    $net setNonDefaultRule $trunk_rule
}
utl::info FLW 942 "[llength $trunks] clock trunk nets on the double rule"

# Clock gate enables
# A gate can stand far from the register or logic that drives its enable, and a small driver there broke
# the slew limit once routed (375 ps against 320 ps at SS, from an INVx1 beside its register to a gate
# 112 um away). Each enable pin more than 30 um from its driver gets a buffer of its own beside the driver,
# so that the long wire is driven strongly and the driver's other loads keep their own net.
set enable_buffers 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm ENA]
    set net [$enable getNet]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    lassign [$driver getLocation] driver_x driver_y
    lassign [$inst getLocation] gate_x gate_y
    if {abs($gate_x - $driver_x) + abs($gate_y - $driver_y) <= 30000} continue
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [sta::find_pin [$enable getName]]] \
        -location [list [expr {$driver_x / 1000.0}] [expr {$driver_y / 1000.0}]] -buffer_name gate_enable
    incr enable_buffers
}
utl::info FLW 948 "$enable_buffers clock gate enables buffered at their drivers"

# Port budgets from the built tree
# Port delays count from the registers' mean clock arrival, which exists only now, so the SDC is read
# again before any timing repair. The flow keeps its own SDC_FILE only up to synthesis.
set func_sdc $::env(CLOISTER_SDC)
set shift_sdc [file join [file dirname $func_sdc] shift.sdc]

# Hold in scan shift
# The shift constraints are read first and the functional ones over them, which works because every port
# keeps its clock in both modes. scan_en is free here, so that it and the chains are timed against the
# test clock. Every path has at least 1,422 ps more setup slack in shift than in func (an AXI4-Lite port:
# 4,000 - 1,600 ps against 1,778 - 800 ps), so the hold buffers of this pass keep that much more than the
# setup margin on the pins that they load. A buffer can still slow a sibling branch of its net, so the
# functional repair comes last.
read_sdc $shift_sdc
estimate_parasitics -placement
repair_timing -hold -setup_margin [expr {1422 + $::env(SETUP_SLACK_MARGIN)}] \
    -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Setup and hold in func
# scan_en is held at 0, as sign-off holds it. Left free, its 320 ps input budget into the ICGs' SE pins
# reads as a setup miss that neither mode has. The stage writes these constraints as its SDC.
read_sdc $func_sdc
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
