# Hand-off LEF and Liberty read back under an empty top that instantiates the block
set views $::env(HANDOFF_DIR)
set out $::env(HANDOFF_READBACK_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

proc fail {message} {
    puts "handoff_readback: FAIL $message"
    exit 1
}

proc need {file} {
    if {![file exists $file]} {
        fail "$file does not exist"
    }
    return $file
}

# Kit and block LEF
read_lef [need $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    read_lef [need $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_lef [need $platform/lef/$macro.lef]
}
read_lef [need $views/cloister_srp.lef]

set master [[ord::get_db] findMaster cloister_srp]
if {$master eq "NULL"} {
    fail "$views/cloister_srp.lef has no cloister_srp"
}
set symmetry [lmap axis {X Y R90} { expr {[$master getSymmetry$axis] ? $axis : [continue]} }]
puts [format "handoff_readback: LEF cloister_srp, class %s, %.3f x %.3f um, symmetry %s" [$master getType] \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] $symmetry]

# Pins of the LEF
set buses {}
set lefpins {}
dict set supplies POWER {}
dict set supplies GROUND {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        set shapes 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict incr layers [[$box getTechLayer] getName]
                incr shapes
            }
        }
        dict lappend supplies [$mterm getSigType] "$name ($shapes shapes)"
        continue
    }
    lappend lefpins $name
    set direction [string tolower [$mterm getIoType]]
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        set base $name
        set bit -1
    }
    set top [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
    dict set buses $base [list $direction $top]
}
if {![llength [dict get $supplies POWER]] || ![llength [dict get $supplies GROUND]]} {
    fail "the LEF lacks a power or a ground pin"
}
puts "handoff_readback: LEF signal pins [llength $lefpins], supplies [join [concat {*}[dict values $supplies]] {, }] on [dict keys $layers]"

# Liberty of every corner, late model for setup and early model for hold
define_corners SS TT FF
foreach corner {SS TT FF} {
    read_liberty -corner $corner -max [need $views/cloister_srp_$corner.lib]
    read_liberty -corner $corner -min [need $views/cloister_srp_${corner}_early.lib]
}
set cells [get_lib_cells -quiet */cloister_srp]
if {[llength $cells] != 6} {
    fail "[llength $cells] Liberty cells named cloister_srp, expected 6"
}
foreach cell $cells {
    set library [get_name [get_property $cell library]]
    set libpins [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]
    set missing {}
    foreach pin $lefpins {
        if {$pin ni $libpins} {
            lappend missing "$pin (LEF only)"
        }
    }
    foreach pin $libpins {
        if {$pin ni $lefpins && ![dict exists $buses $pin]} {
            lappend missing "$pin (Liberty only)"
        }
    }
    if {[llength $missing]} {
        fail "$library: pins in one view only: [join $missing {, }]"
    }
    puts [format "handoff_readback: Liberty %s, %d pins, area %.1f um2" $library [llength $libpins] [get_property $cell area]]
}

# Empty top
# Every signal pin of the block goes to a top port of the same name.
set topfile $out/readback_top.v
set sink [open $topfile w]
puts $sink "module readback_top ([join [dict keys $buses] {, }]);"
dict for {base setting} $buses {
    lassign $setting direction top
    puts $sink "  $direction [expr {$top >= 0 ? "\[$top:0\] " : ""}]$base;"
}
puts $sink "  cloister_srp block ([join [lmap base [dict keys $buses] { string cat ".$base" "($base)" }] {, }]);"
puts $sink "endmodule"
close $sink
read_verilog $topfile
link_design readback_top

set instance [[ord::get_db_block] findInst block]
if {$instance eq "NULL"} {
    fail "the top has no instance block after linking"
}
set connected 0
set open {}
foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
        lappend open [[$iterm getMTerm] getName]
    } else {
        incr connected
    }
}
if {[llength $open]} {
    fail "pins of block left open: [join [lrange $open 0 9] {, }]"
}
puts "handoff_readback: linked readback_top, instance block of [[$instance getMaster] getName], $connected signal pins connected"
report_instance block

# Model arcs at each corner
# Ports at zero delay only show that every corner's arcs time. The budgets are in the model check.
source scripts/model_context.tcl
if {[catch {clock_period $::env(HANDOFF_LIMITS)} period]} {
    fail $period
}
create_clock -name clk -period $period [get_ports clk]
create_generated_clock -name clk_csr -source [get_ports clk] -divide_by 2 [get_ports clk_csr]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk clk_csr scan_en}} continue
    set clock [expr {[string match csr_* $name] || $name eq "rst_csr_n" ? "clk_csr" : "clk"}]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
    }
}
foreach corner {SS TT FF} {
    foreach delay {max min} {
        set ends [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1]
        if {![llength $ends]} {
            fail "$corner: no $delay path through the model"
        }
        # A report frees the path ends of an earlier search, so they are read first.
        set end [lindex $ends 0]
        set line [format "handoff_readback: %s %s worst slack %.2f ps from %s to %s" $corner $delay \
            [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        report_checks -corner $corner -path_delay $delay -digits 2
        puts $line
    }
}
puts "handoff_readback: PASS the LEF and the Liberty of SS, TT and FF load and link without error"
