# Release 1.1 ECO on the routed 1.0 database: feasible mask in the result word
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source [file join $flow_dir layer_rc.tcl]
set results $::env(RESULTS_DIR)
set func_sdc $::env(CLOISTER_SDC)
set shift_sdc [file join [file dirname $func_sdc] shift.sdc]
set db [ord::get_db]
set block [ord::get_db_block]

# Margins
# As in the closure ECO. The shift pass keeps the 1,422 ps that every path gains from func to shift.
set setup_margin 5
set hold_margin 8
set shift_setup_margin [expr {1422 + $setup_margin}]

# Parasitics
# Extraction runs on a written database in a session of its own, and the SPEF is read for each corner.
proc extract {database spef} {
    set ::env(EXTRACT_DATABASE) $database
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_splash -no_init -exit -threads $::env(NUM_CORES) \
        [file join $::flow_dir final_extract.tcl] >@ stdout 2>@ stderr
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# scan_en is held at 0 in func as sign-off holds it, and left free in shift.
proc constraints {mode} {
    read_sdc [set ::${mode}_sdc]
    set_propagated_clock [all_clocks]
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
    } else {
        unset_case_analysis [get_ports scan_en]
    }
}

proc figures {stage} {
    foreach mode {func shift} {
        constraints $mode
        set line "$stage, $mode:"
        foreach corner $::env(CORNERS) {
            append line [format " %s setup %.1f ps, hold %.1f ps;" $corner \
                [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
                [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
        }
        append line [format " setup TNS %.1f ps, slew %d, capacitance %d" \
            [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::max_slew_violation_count] \
            [sta::max_capacitance_violation_count]]
        utl::info FLW 980 $line
    }
    constraints func
}

set ::clock_tree_built 1
set start_spef [file join $results 6_eco_start.spef]
extract $::env(ECO_START) $start_spef
file delete $start_spef
constraints func
figures "before the ECO"

# Cells and nets of the start database
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set connected {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set connected [$net getName] [net_pins $net]
    }
}

# Reference netlist
# The patched RTL's synthesis names the new registers, and their fan-in tells which record bit each
# mask bit takes. Names in the database escape the brackets.
proc database_name {name} {
    return [string map [list "\[" "\\\[" "\]" "\\\]"] [string trimleft $name "\\"]]
}

set output_pins {Y QN Q L H CON SN GCLK}
set netlist [open $::env(ECO_NETLIST)]
set current ""
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\($} $line -> master name]} {
        set current $name
        set netlist_master($name) $master
        set netlist_pins($name) {}
    } elseif {$current ne "" && [regexp {^\s+\.([A-Za-z0-9_]+)\((.*)\),?$} $line -> pin net]} {
        set net [string trim $net]
        lappend netlist_pins($current) $pin $net
        if {$pin in $output_pins} {
            set netlist_driver($net) $current
        }
    } elseif {[regexp {^\s+\);} $line]} {
        set current ""
    }
}
close $netlist

# Registers and ports behind a register's D input in the reference netlist
proc reference_fanin {name} {
    set todo [list [dict get $::netlist_pins($name) D]]
    set seen {}
    set found {}
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {![info exists ::netlist_driver($net)]} {
            lappend found $net
            continue
        }
        set driver $::netlist_driver($net)
        if {[regexp {^(DFF|SDF)} $::netlist_master($driver)]} {
            lappend found [database_name $driver]
            continue
        }
        foreach {pin input} $::netlist_pins($driver) {
            if {$pin ni $::output_pins} { lappend todo $input }
        }
    }
    return [lsort -unique $found]
}

set new_registers {}
set reference_names {}
foreach name [array names netlist_master] {
    if {[regexp {^\\(res_data|last_result)\[(\d+)\]\$} $name -> register bit] && $bit >= 18 && $bit <= 21} {
        dict set new_registers $register $bit [database_name $name]
        dict set reference_names [database_name $name] $name
    }
}
foreach register {res_data last_result} {
    if {![dict exists $new_registers $register] || [dict size [dict get $new_registers $register]] != 4} {
        utl::error FLW 981 "the reference netlist does not hold $register\[21:18\] as registers"
    }
    dict set new_registers $register [lsort -stride 2 -integer [dict get $new_registers $register]]
}
dict for {register bits} $new_registers {
    dict for {bit name} $bits {
        if {[$block findInst $name] ne "NULL"} {
            utl::error FLW 982 "$name is already in the start database"
        }
    }
}

# Value of a net as a register output, port or gate output, through buffers and inverters. The last
# element is 1 where the net carries the inverse of the register's Q.
proc net_source {net} {
    set inverted 0
    while 1 {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName] $inverted]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            return [list none "" $inverted]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^INV} $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } elseif {[regexp {^SDFH} $master]} {
            return [list register [$inst getName] [expr {!$inverted}]]
        } else {
            return [list gate [$inst getName] $inverted]
        }
    }
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$iterm isInputSignal]} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    return $nets
}

# Nets that carry a register's Q (polarity 0) or its inverse (1), through buffers and inverters
proc register_nets {name polarity} {
    set inst [[ord::get_db_block] findInst $name]
    set todo [list [[$inst findITerm QN] getNet] 1]
    set found {}
    while {[llength $todo]} {
        set todo [lassign $todo net inverse]
        if {$inverse == $polarity} { lappend found $net }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend todo [[$load findITerm Y] getNet] $inverse
            } elseif {[regexp {^INV} $master]} {
                lappend todo [[$load findITerm Y] getNet] [expr {!$inverse}]
            }
        }
    }
    return $found
}

proc driver_gate {net} {
    lassign [net_source $net] kind name inverted
    if {$kind ne "gate" || $inverted} {
        utl::error FLW 983 "[$net getName] is not driven by a gate through buffers"
    }
    return [[ord::get_db_block] findInst $name]
}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc straight_distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc nearest_net {nets point} {
    set best ""
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set span [distance [[$iterm getInst] getLocation] $point]
            if {$best eq "" || $span < $best_span} {
                set best $net
                set best_span $span
            }
        }
    }
    return $best
}

proc register_of {register bit} {
    set prefix "$register\\\[$bit\\\]\$"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
            return $inst
        }
    }
    utl::error FLW 984 "no register $register\[$bit\] in the start database"
}

# Neighbours
# res_data[17] and last_result[17] are the pattern: (send | Q) & ~(send & ~word) & reset for the
# result word, and (Q_res | ~handshake) & ~(~Q & ~handshake) & reset for LAST.
set res_neighbour [register_of res_data 17]
set last_neighbour [register_of last_result 17]
set res_gate [driver_gate [[$res_neighbour findITerm D] getNet]]
set last_gate [driver_gate [[$last_neighbour findITerm D] getNet]]
foreach gate [list $res_gate $last_gate] {
    if {![string match OA211* [[$gate getMaster] getName]]} {
        utl::error FLW 985 "[$gate getName] is not the OA211 hold multiplexer of its register"
    }
}

set send ""
set send_term ""
set res_reset ""
foreach {pin net} [input_nets $res_gate] {
    lassign [net_source $net] kind name inverted
    if {$kind eq "register" && [string match result_send* $name] && !$inverted} {
        set send $net
    } elseif {$kind eq "register" && [string match core_rst_n* $name] && !$inverted} {
        set res_reset $net
    } elseif {$kind eq "gate"} {
        foreach {term_pin term_net} [input_nets [[ord::get_db_block] findInst $name]] {
            lassign [net_source $term_net] term_kind term_name term_inverted
            if {$term_kind eq "register" && [string match result_send* $term_name] && !$term_inverted} {
                set send_term $term_net
            }
        }
    }
}
# The keep term is the NAND2 on the register's own QN, and the remaining input carries ~handshake.
set handshake ""
set handshake_term ""
set last_reset ""
foreach {pin net} [input_nets $last_gate] {
    lassign [net_source $net] kind name inverted
    set keep ""
    if {$kind eq "gate"} {
        foreach {term_pin term_net} [input_nets [$block findInst $name]] {
            lassign [net_source $term_net] term_kind term_name term_inverted
            if {$term_kind eq "register" && $term_name eq [$last_neighbour getName] && $term_inverted} {
                set keep $term_pin
            }
        }
    }
    if {$kind eq "register" && [string match core_rst_n* $name] && !$inverted} {
        set last_reset $net
    } elseif {$kind eq "register" && $name eq [$res_neighbour getName] && !$inverted} {
        continue
    } elseif {$keep ne ""} {
        foreach {term_pin term_net} [input_nets [$block findInst $name]] {
            if {$term_pin ne $keep} { set handshake_term $term_net }
        }
    } else {
        set handshake $net
    }
}
foreach {label value} [list "send" $send "send term" $send_term "reset of res_data" $res_reset \
    "handshake" $handshake "handshake term" $handshake_term "reset of last_result" $last_reset] {
    if {$value eq ""} {
        utl::error FLW 986 "no $label net found beside res_data\[17\] and last_result\[17\]"
    }
}

# Record bits and the rejected status, as the reference netlist's fan-in names them
set feasible_register {}
set rejected_register ""
dict for {bit name} [dict get $new_registers res_data] {
    set fanin [reference_fanin [dict get $reference_names $name]]
    set records [lsearch -all -inline $fanin {result_feasible*}]
    set rejected [lsearch -all -inline $fanin {*rejected*}]
    if {[llength $records] != 1 || [llength $rejected] != 1 || [llength $fanin] != 5} {
        utl::error FLW 987 "res_data\[$bit\] takes $fanin in the reference netlist"
    }
    dict set feasible_register $bit [lindex $records 0]
    set rejected_register [lindex $rejected 0]
}
dict for {bit name} [dict get $new_registers last_result] {
    set fanin [reference_fanin [dict get $reference_names $name]]
    if {[dict get $new_registers res_data $bit] ni $fanin} {
        utl::error FLW 988 "last_result\[$bit\] takes $fanin in the reference netlist"
    }
}

# Register file
# In 1.0 the read multiplexer has no term for LAST bits 21:18, and ID bits 9:8 hold 0x01. The decodes
# that we need are found by their function of csr_araddr[7:2] alone.
proc read_register {bit} {
    return [register_of "u_regfile.read_data" $bit]
}

proc cell_function {master pin} {
    set cell [lindex [get_lib_cells */$master] 0]
    set function [[$cell find_liberty_port $pin] function]
    return [regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {* & + | ! ~} $function] {$input(&)}]
}

set all_words [expr {(1 << 64) - 1}]
set address_table {}
for {set bit 0} {$bit < 6} {incr bit} {
    set table 0
    for {set word 0} {$word < 64} {incr word} {
        if {($word >> $bit) & 1} { set table [expr {$table | (1 << $word)}] }
    }
    dict set address_table [[$block findBTerm "csr_araddr\[[expr {$bit + 2}]\]"] getNet] $table
}
set todo [dict keys $address_table]
while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|DLL|DHL|fakeram)} $master]} continue
        array unset input
        set ready 1
        set output ""
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net isSpecial]} continue
            if {[$other isOutputSignal]} {
                set output $other
            } elseif {[dict exists $address_table $other_net]} {
                set input([[$other getMTerm] getName]) [dict get $address_table $other_net]
            } else {
                set ready 0
            }
        }
        if {!$ready || $output eq "" || [dict exists $address_table [$output getNet]]} continue
        dict set address_table [$output getNet] \
            [expr "([cell_function $master [[$output getMTerm] getName]]) & $all_words"]
        lappend todo [$output getNet]
    }
}

proc words {list} {
    set table 0
    foreach word $list { set table [expr {$table | (1 << $word)}] }
    return $table
}
proc decode_net {label table point} {
    set nets {}
    dict for {net value} $::address_table {
        if {$value == $table} { lappend nets $net }
    }
    if {![llength $nets]} {
        utl::error FLW 989 "no net decodes $label from csr_araddr"
    }
    return [nearest_net $nets $point]
}
set read_point [centre [lmap bit {8 9 18 19 20 21} {read_register $bit}]]
# Word 16 and up, word[3:0] other than 3, word[2:0] other than 0, and word bit 3
set upper_words [decode_net "words 16 to 63" [expr {$all_words ^ 0xFFFF}] $read_point]
set not_last [decode_net "word\[3:0\] other than 3" [expr {$all_words ^ [words {3 19 35 51}]}] $read_point]
set not_id [decode_net "word\[2:0\] other than 0" [expr {$all_words ^ [words {0 8 16 24 32 40 48 56}]}] $read_point]
set word_bit3 [decode_net "word bit 3" [dict get $address_table [[$block findBTerm "csr_araddr\[5\]"] getNet]] $read_point]

# Seeds and sites
# Each new cell starts at a seed beside the cells it connects, and goes into filler and decap sites
# there. Every filler and decap within 8 um and 6 rows of a new cell is taken out ahead of each
# legalization, and those that no new cell covers come back before routing with their names and places.
set removed {}
set tie_cells {}
foreach bit {18 19 20 21} {
    set port_net [[$block findBTerm "res_data\[$bit\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            dict set tie_cells $bit [$iterm getInst]
        }
    }
    if {![dict exists $tie_cells $bit]} {
        utl::error FLW 990 "res_data\[$bit\] is not driven by a tie cell"
    }
}

set seeds {}
dict for {bit name} [dict get $new_registers res_data] {
    set record [$block findInst [dict get $feasible_register $bit]]
    dict set seeds res_data $bit [centre [list $res_neighbour $record]]
    dict set seeds last_result $bit [centre [list $last_neighbour $res_neighbour $record]]
    dict set seeds port $bit [[dict get $tie_cells $bit] getLocation]
    dict set seeds read $bit [[read_register $bit] getLocation]
}
dict set seeds version 8 [[read_register 8] getLocation]
dict set seeds version 9 [[read_register 9] getLocation]

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set freed {}
proc free_sites {insts window_x window_rows} {
    set block [ord::get_db_block]
    set window_y [expr {$window_rows * $::row_height}]
    set points [lmap inst $insts {$inst getLocation}]
    set taken 0
    foreach inst [$block getInsts] {
        if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        foreach point $points {
            if {abs($x - [lindex $point 0]) <= $window_x && abs($y - [lindex $point 1]) <= $window_y} {
                dict set ::freed [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
                odb::dbInst_destroy $inst
                incr taken
                break
            }
        }
    }
    utl::info FLW 991 "$taken filler and decap cells taken out around [llength $insts] new cells"
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# New cells
# Every new cell starts as RVT. Flops are SDFHx1 like their neighbours.
set added {}
proc add_cell {master name seed pins} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        utl::error FLW 992 "cannot create $name"
    }
    $inst setLocation {*}$seed
    $inst setPlacementStatus PLACED
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    lappend ::added $inst
    return $inst
}
proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        utl::error FLW 993 "cannot create net $name"
    }
    return $net
}

# Leaf clock and scan enable of the nearest flop of the same register
proc nearest_register {register point} {
    set best ""
    set prefix "$register\\\["
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string equal -length [string length $prefix] $prefix [$inst getName]]} continue
        if {[lsearch -exact $::added $inst] >= 0} continue
        set span [distance [$inst getLocation] $point]
        if {$best eq "" || $span < $best_span} {
            set best $inst
            set best_span $span
        }
    }
    return $best
}

# The rejected status is stored inverted only, so one inverter serves the four mask bits.
set rejected_nets [register_nets $rejected_register 0]
set res_centre [centre [list $res_neighbour [$block findInst $rejected_register]]]
if {[llength $rejected_nets]} {
    set rejected [nearest_net $rejected_nets $res_centre]
} else {
    set rejected [add_net result_rejected]
    add_cell INVx1_ASAP7_75t_R result_rejected_inverter $res_centre \
        [list A [nearest_net [register_nets $rejected_register 1] $res_centre] Y $rejected]
}

set port_driver ""
foreach iterm [[[$block findBTerm "res_data\[17\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set port_driver [$iterm getInst] }
}
set port_buffered [regexp {^BUF} [[$port_driver getMaster] getName]]

set res_output {}
dict for {bit name} [dict get $new_registers res_data] {
    set seed [dict get $seeds res_data $bit]
    set template [nearest_register res_data $seed]
    set next [add_net res_data_next_$bit]
    set mask [add_net res_data_mask_$bit]
    set inverse [add_net res_data_qn_$bit]
    set port_net [[$block findBTerm "res_data\[$bit\]"] getNet]
    set value [expr {$port_buffered ? [add_net res_data_q_$bit] : $port_net}]

    # Mask bit: ~(send & (rejected | ~feasible)), the word term of the hold multiplexer
    set record_inverse [[[$block findInst [dict get $feasible_register $bit]] findITerm QN] getNet]
    add_cell OAI21x1_ASAP7_75t_R res_data_mask_gate_$bit $seed \
        [list A1 $rejected A2 $record_inverse B $send_term Y $mask]
    add_cell OA211x2_ASAP7_75t_R res_data_hold_$bit $seed \
        [list A1 $send A2 $value B $mask C $res_reset Y $next]
    add_cell SDFHx1_ASAP7_75t_R $name $seed \
        [list CLK [[$template findITerm CLK] getNet] D $next SE [[$template findITerm SE] getNet] QN $inverse]
    add_cell INVx1_ASAP7_75t_R res_data_output_$bit $seed [list A $inverse Y $value]

    # Port
    set tie [dict get $tie_cells $bit]
    dict set removed [$tie getName] [[$tie getMaster] getName]
    odb::dbInst_destroy $tie
    if {$port_buffered} {
        add_cell [regsub {_(L|SL|R)$} [[$port_driver getMaster] getName] _R] res_data_port_$bit [dict get $seeds port $bit] \
            [list A $value Y $port_net]
    }
    dict set res_output $bit $value
}

# The word[3:0] decode has a weak driver and a long net already, so the four LAST terms take it
# through a buffer of their own.
set last_decode [add_net read_last_decoded]
add_cell BUFx2_ASAP7_75t_R read_last_decode [centre [lmap bit {18 19 20 21} {read_register $bit}]] \
    [list A $not_last Y $last_decode]

dict for {bit name} [dict get $new_registers last_result] {
    set seed [dict get $seeds last_result $bit]
    set template [nearest_register last_result $seed]
    set next [add_net last_result_next_$bit]
    set term [add_net last_result_term_$bit]
    set inverse [add_net last_result_qn_$bit]
    add_cell NAND2x1_ASAP7_75t_R last_result_keep_$bit $seed [list A $inverse B $handshake_term Y $term]
    add_cell OA211x2_ASAP7_75t_R last_result_hold_$bit $seed \
        [list A1 [dict get $res_output $bit] A2 $handshake B $term C $last_reset Y $next]
    add_cell SDFHx1_ASAP7_75t_R $name $seed \
        [list CLK [[$template findITerm CLK] getNet] D $next SE [[$template findITerm SE] getNet] QN $inverse]

    # LAST term of the read multiplexer: word 3 and LAST[bit]
    # The clk to clk_csr crossing has a 58 ps hold window at FF, and this term is two gates deep, so a
    # hold cell (about 37 ps at FF) goes into the LAST input. The crossing has at least 839 ps for setup.
    set seed [dict get $seeds read $bit]
    set flop [read_register $bit]
    set old_word [[$flop findITerm D] getNet]
    set delayed [add_net read_last_delayed_$bit]
    set last_term [add_net read_last_selected_$bit]
    set read_word [add_net read_word_last_$bit]
    add_cell HB4xp67_ASAP7_75t_R read_last_delay_$bit $seed [list A $inverse Y $delayed]
    add_cell NOR3x1_ASAP7_75t_R read_last_term_$bit $seed [list A $upper_words B $last_decode C $delayed Y $last_term]
    [$flop findITerm D] disconnect
    add_cell OR2x2_ASAP7_75t_R read_last_merge_$bit $seed [list A $old_word B $last_term Y $read_word]
    [$flop findITerm D] connect $read_word
}

# ID version 0x02: bit 8 falls and bit 9 rises on word 0
# The address to read_data paths have the least setup slack of the port, so bit 8 is gated where
# the last gate of its multiplexer takes the word 0 to 13 qualifier, which arrives early. At word 0
# the term beside that qualifier holds only the ID bit. Without that structure the D input is gated.
set flop [read_register 8]
set old_word [[$flop findITerm D] getNet]
set last_gate [driver_gate $old_word]
set qualifier ""
if {[regexp {^AO2[12]} [[$last_gate getMaster] getName]]} {
    foreach {pin net} [input_nets $last_gate] {
        if {$pin in {A1 A2} && [dict exists $address_table $net] && [dict get $address_table $net] == 0x3FFF} {
            set qualifier [$last_gate findITerm $pin]
        }
    }
}
if {$qualifier ne ""} {
    set old_net [$qualifier getNet]
    set gated [add_net read_version_qualifier]
    $qualifier disconnect
    add_cell OA31x2_ASAP7_75t_R read_version_low [dict get $seeds version 8] \
        [list A1 $upper_words A2 $word_bit3 A3 $not_id B1 $old_net Y $gated]
    $qualifier connect $gated
} else {
    set read_word [add_net read_word_version_8]
    [$flop findITerm D] disconnect
    add_cell OA31x2_ASAP7_75t_R read_version_low [dict get $seeds version 8] \
        [list A1 $upper_words A2 $word_bit3 A3 $not_id B1 $old_word Y $read_word]
    [$flop findITerm D] connect $read_word
}

set flop [read_register 9]
set old_word [[$flop findITerm D] getNet]
set id_word [add_net read_version_word_0]
set read_word [add_net read_word_version_9]
[$flop findITerm D] disconnect
add_cell NOR3x1_ASAP7_75t_R read_version_term [dict get $seeds version 9] \
    [list A $upper_words B $word_bit3 C $not_id Y $id_word]
add_cell OR2x2_ASAP7_75t_R read_version_high [dict get $seeds version 9] [list A $old_word B $id_word Y $read_word]
[$flop findITerm D] connect $read_word
utl::info FLW 994 "[llength $added] cells added for the mask, LAST and the version"

# Legalization
# Every start cell is locked, so that only new cells move, and only into the freed sites.
proc legalize {{free 1}} {
    set fresh {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::placed [$inst getName]]} { lappend fresh $inst }
    }
    if {$free} {
        free_sites $fresh 8000 6
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {[catch {detailed_placement}]} {
        utl::warn FLW 973 "legalization failed, so the windows around the new cells grow"
        free_sites $fresh 16000 12
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize

# Scan
# The eight flops join the clk chain that passes nearest. Each goes where it lengthens the chain
# least, between two flops of the chain. Lengths are straight lines, since a flop inside the box of
# a hop would add nothing in Manhattan terms.
set chain_file [file join [file dirname $::env(ECO_START)] scan_chains.txt]
set chains {}
set file [open $chain_file]
foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)(.*)$} $line -> index domain length scan_in scan_out rest]} {
        dict set chains $index [list $domain $length $scan_in $scan_out [string trim $rest] {}]
    } elseif {[regexp {^  (\S+)$} $line -> member]} {
        set chain [dict get $chains $index]
        lset chain 5 [concat [lindex $chain 5] [list $member]]
        dict set chains $index $chain
    }
}
close $file

proc insertion_cost {members inst} {
    set point [$inst getLocation]
    set best ""
    for {set position 1} {$position < [llength $members]} {incr position} {
        set before [[ord::get_db_block] findInst [lindex $members [expr {$position - 1}]]]
        set after [[ord::get_db_block] findInst [lindex $members $position]]
        if {![string match SDFH* [[$before getMaster] getName]] || ![string match SDFH* [[$after getMaster] getName]]} continue
        set cost [expr {[straight_distance [$before getLocation] $point] + [straight_distance $point [$after getLocation]]
            - [straight_distance [$before getLocation] [$after getLocation]]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $position]
        }
    }
    return $best
}

set new_flops {}
dict for {register bits} $new_registers {
    dict for {bit name} $bits { lappend new_flops [$block findInst $name] }
}
set best_chain ""
dict for {index chain} $chains {
    if {[lindex $chain 0] ne "clk"} continue
    set members [lindex $chain 5]
    set total 0
    foreach inst $new_flops {
        lassign [insertion_cost $members $inst] cost position
        set members [linsert $members $position [$inst getName]]
        set total [expr {$total + $cost}]
    }
    if {$best_chain eq "" || $total < $best_total} {
        set best_chain $index
        set best_total $total
    }
}

set members [lindex [dict get $chains $best_chain] 5]
foreach inst $new_flops {
    lassign [insertion_cost $members $inst] cost position
    set after [$block findInst [lindex $members $position]]
    set scan_net [[$after findITerm SI] getNet]
    [$after findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_net
    [$after findITerm SI] connect [[$inst findITerm QN] getNet]
    set members [linsert $members $position [$inst getName]]
}
set chain [dict get $chains $best_chain]
lset chain 5 $members
lset chain 1 [expr {[lindex $chain 1] + [llength $new_flops]}]
dict set chains $best_chain $chain
utl::info FLW 995 [format "the new flops join chain %d, %.1f um longer, %d flops" $best_chain \
    [expr {$best_total / 1000.0}] [lindex $chain 1]]

# Timing of the new cells
# A new cell stays RVT where the slow corner leaves 60 ps of setup slack on every pin, and otherwise
# takes LVT, then SLVT. The new nets have no wires yet, and the longest of them runs about 80 um to
# the res_data pins of bits 21:18, which 1.0's pin placement put at the west end of the north edge.
set vt_margin 60
proc cell_setup_slack {inst} {
    set slack 1e30
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
    }
    return $slack
}
constraints func
set swapped 0
foreach flavour {L SL} {
    foreach kind {logic flop} {
        foreach inst $added {
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] != ($kind eq "flop")} continue
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base current]} continue
            if {$current eq $flavour || ($flavour eq "L" && $current ne "R")} continue
            if {[cell_setup_slack $inst] < $vt_margin} {
                replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$base$flavour] 0]
                incr swapped
            }
        }
    }
}
utl::info FLW 996 "$swapped new cells take a faster flavour for setup"

# Hold in func, in shift, and in func again
# The start database meets hold in both modes with this margin, so repair here buffers the new paths:
# the scan hops into and out of the new flops and the short address paths of the version terms.
constraints func
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
constraints shift
repair_timing -hold -setup_margin $shift_setup_margin -hold_margin $hold_margin -verbose
constraints func
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
legalize

# Changes
set changed {}
set resized {}
set moved {}
set new_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    if {![dict exists $placed $name]} {
        lappend changed $inst
        lappend new_cells $name
        continue
    }
    lassign [dict get $placed $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
        lappend changed $inst
        lappend resized $name
    }
    if {[list $x $y] ne [$inst getLocation]} {
        lappend changed $inst
        lappend moved $name
    }
}
if {[llength $moved]} {
    utl::error FLW 997 "start cells moved: $moved"
}

# Fillers that no new cell covers come back
set boxes {}
foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored {}
dict for {name entry} $freed {
    lassign $entry master x y orient
    set width [[$db findMaster $master] getWidth]
    set height [[$db findMaster $master] getHeight]
    set covered 0
    foreach box $boxes {
        lassign $box x_min y_min x_max y_max
        if {$x < $x_max && $x + $width > $x_min && $y < $y_max && $y + $height > $y_min} {
            set covered 1
            break
        }
    }
    if {$covered} {
        dict set removed $name $master
    } else {
        dict set restored $name $entry
    }
}
dict for {name entry} $restored {
    lassign $entry master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The placer keeps its own site map from its last run, which would not see the restored cells at fill
# time. A run with every cell fixed brings it up to date and moves nothing.
legalize 0

# Touched nets
# As in the closure ECO: the nets of every new cell, and of the cells beside it in its row and the rows
# above and below, since their pin access changes with it, and every net whose pins changed.
set rows {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set neighbours {}
foreach inst $changed {
    set box [$inst getBBox]
    foreach row_y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
        if {![dict exists $rows $row_y]} continue
        foreach entry [dict get $rows $row_y] {
            lassign $entry x_min x_max other
            if {$x_max >= [$box xMin] - 1000 && $x_min <= [$box xMax] + 1000} {
                lappend neighbours $other
            }
        }
    }
}

proc instance_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    return $nets
}

set touched {}
foreach inst [concat $changed $neighbours] {
    foreach net [instance_nets $inst] {
        dict set touched [$net getName] $net
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $connected [$net getName]]
        || [dict get $connected [$net getName]] ne [net_pins $net])} {
        dict set touched [$net getName] $net
    }
}
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::info FLW 998 "[llength $changed] cells new or resized, [llength [lsort -unique $neighbours]] beside them; [dict size $touched] nets to route, $destroyed of them with wires"

# Routing
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/eco_1_1_drc.rpt

# A pin that lost its access point stops the router with DRT-1231. The wires of every net on that
# cell then go too, and the router starts again.
set rerouted [dict keys $touched]
proc route_changed {report} {
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} return
        if {![regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $log -> name]} {
            error $message
        }
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            error $message
        }
        foreach net [instance_nets $inst] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend ::rerouted [$net getName]
        }
        utl::warn FLW 999 "the router found no access to a pin of $name, so its nets are routed again"
    }
    error "detailed routing stopped three times with DRT-1231"
}

route_changed $drc_report
set antenna_rounds 0
for {} {$antenna_rounds < 3 && [check_antennas] > 0} {incr antenna_rounds} {
    repair_antennas
    route_changed $drc_report
}
set antenna_violations [check_antennas]
set markers 0
if {[file exists $drc_report]} {
    set report [open $drc_report]
    set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $report]]]
    close $report
}

# Fill
set before_fill [llength [$block getInsts]]
filler_placement -prefix ECO_1_1_FILLER_ $::env(ECO_FILL_CELLS)
set fill_added [expr {[llength [$block getInsts]] - $before_fill}]
global_connect
check_placement -verbose

# Results
write_db $results/6_final.odb
file copy -force [file rootname $::env(ECO_START)].sdc $results/6_final.sdc
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def

set removed_file [open $results/eco_1_1_removed.txt w]
foreach name [lsort [dict keys $removed]] {
    puts $removed_file $name
}
close $removed_file

# Chain file
# Each chain is traced in the database from its scan_in port, through hold buffers and the
# lock-up latch, to its scan_out port, and must match the planned order.
proc scan_successor {net} {
    set todo [list $net]
    set found {}
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend todo [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 979 "scan path from [$net getName] reaches [llength $found] ends"
    }
    return [lindex $found 0]
}

set chain_out [open $results/scan_chains.txt w]
dict for {index chain} $chains {
    lassign $chain domain length scan_in scan_out rest members
    set traced {}
    set net [[$block findBTerm $scan_in] getNet]
    while 1 {
        lassign [scan_successor $net] kind object
        if {$kind eq "port"} {
            if {$object ne $scan_out} {
                utl::error FLW 978 "chain $index ends on $object"
            }
            break
        }
        lappend traced [$object getName]
        set net [[$object findITerm [expr {$kind eq "latch" ? "Q" : "QN"}]] getNet]
        if {[llength $traced] > $length + 2} {
            utl::error FLW 977 "chain $index does not end"
        }
    }
    if {$traced ne $members} {
        utl::error FLW 976 "chain $index as traced differs from its planned order"
    }
    set flops [llength [lsearch -all -inline -not $traced scan_lockup_latch]]
    puts $chain_out "chain $index $domain $flops $scan_in $scan_out $rest"
    foreach member $traced {
        puts $chain_out "  $member"
    }
}
close $chain_out

# Timing of the ECO's database
extract $results/6_final.odb $results/6_final.spef
figures "after the ECO"

set added_cells [lsort $new_cells]
utl::info FLW 975 "eco_1_1: cells added [llength $added_cells] ([join $added_cells {, }])"
utl::info FLW 974 "eco_1_1: [dict size $freed] filler and decap cells taken out, [dict size $restored] put back, $fill_added filler cells added in the gaps"
puts "eco_1_1: cells added [llength $added_cells], removed [dict size $removed] ([join [lsort [dict keys $removed]] {, }]), resized [llength $resized], moved [llength $moved], nets routed again [llength [lsort -unique $rerouted]]"
puts "eco_1_1: antenna violations $antenna_violations after $antenna_rounds repair rounds, routing markers $markers, scan chain $best_chain now [lindex [dict get $chains $best_chain] 1] flops"
