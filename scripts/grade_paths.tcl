# Worst path to every endpoint of a routed database, at one corner and in one mode
# Writes one line per endpoint: check, slack, start, end, their clocks, and the data path's cells by flavour.
source [file dirname [info script]]/open_design.tcl

set database $::env(GRADE_DATABASE)
set corner $::env(GRADE_CORNER)
set out $::env(GRADE_OUT)

open_design grade-paths $database $corner
if {[info exists ::env(GRADE_NO_WIRE)]} {
    set parasitics "no wire parasitics, logic alone"
} else {
    set parasitics [read_parasitics $database $corner]
}
# The mode's case analysis holds scan_en as sign-off does. In shift that leaves the SI pins untimed in
# this session, so GRADE_SCAN_FREE leaves scan_en free, as the flow's shift hold repair does.
if {![info exists ::env(GRADE_SCAN_FREE)]} {
    set ::env(SIGNOFF_MODE) $::env(GRADE_MODE)
}
# Clocks are propagated once the tree exists, which also sets the port delays from the registers' mean
# arrival. Synthesized and placed databases are timed with ideal clocks.
if {![info exists ::env(GRADE_IDEAL_CLOCKS)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(GRADE_SDC)

# What-if: every data cell in one flavour
# Cells that drive a clock pin keep theirs, so the tree's arrivals stay as built.
if {[info exists ::env(GRADE_FLAVOUR)]} {
    sta::worst_slack_cmd max
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavour]} continue
        if {$flavour eq $::env(GRADE_FLAVOUR)} continue
        set clocked 0
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            if {[sta::is_clock $pin]} { set clocked 1 }
        }
        if {$clocked} continue
        set twin [[ord::get_db] findMaster $stem$::env(GRADE_FLAVOUR)]
        if {$twin eq "NULL"} {
            check_fail grade-paths "no $::env(GRADE_FLAVOUR) twin of $master"
        }
        $inst swapMaster $twin
        incr swapped
    }
    set parasitics "$parasitics; $swapped cells swapped to $::env(GRADE_FLAVOUR)"
}


set stream [open $out w]
puts $stream "# database $database corner $corner sdc $::env(GRADE_SDC) mode $::env(GRADE_MODE)[expr {[info exists ::env(GRADE_SCAN_FREE)] ? { with scan_en free} : {}}]"
puts $stream "# $parasitics; [expr {[info exists ::env(GRADE_IDEAL_CLOCKS)] ? {ideal} : {propagated}}] clocks"
puts $stream "# endpoints [llength [sta::endpoints]]"
set count 0
foreach check {max min} {
    set paths [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $::env(GRADE_SLACK_MAX)]
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set start_clock [get_property $path startpoint_clock]
        set end_clock [get_property $path endpoint_clock]
        set start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
        set end_clock [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
        set slack [get_property $path slack]

        # Cells along the data path by flavour
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} continue
            dict set cells [get_full_name [$pin instance]] [get_name [[$pin instance] cell]]
        }
        set flavours [dict create L 0 R 0 SL 0 other 0]
        dict for {instance master} $cells {
            if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
                dict incr flavours $flavour
            } else {
                dict incr flavours other
            }
        }
        puts $stream [format "%s\t%.1f\t%s\t%s\t%s\t%s\t%d\t%d\t%d\t%d" \
            [dict get {max setup min hold} $check] $slack $start $end $start_clock $end_clock \
            [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] [dict get $flavours other]]
        incr count
    }
}
puts $stream "# end of $count paths"
close $stream
puts "grade-paths: $count paths to $out"
