# Liberty timing model of one corner, in a session of its own
source scripts/open_design.tcl

set corner $::env(HANDOFF_CORNER)
set database $::env(HANDOFF_DATABASE)
set folder $::env(HANDOFF_DIR)
open_design handoff $database $corner

set spef $folder/cloister_srp_$corner.spef
if {![file exists $spef]} {
    check_fail handoff "$spef does not exist"
}
read_spef $spef
report_parasitic_annotation

# Functional constraints without their port drivers
# write_timing_model counts an input's driving cell into every arc that starts there, the clock
# ports' too, so the chip would count the driver twice. We read a copy of the SDC without them.
# scan_en stays free, so that the model keeps its checks, and the chip holds it low in operation.
set constraints $::env(HANDOFF_SDC)
if {![file exists $constraints]} {
    check_fail handoff "$constraints does not exist"
}
set source [open $constraints]
set text [read $source]
close $source
set lines [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
foreach line $lines {
    if {![string match #* [string trim $line]] && [string match *set_driving_cell* $line]} {
        check_fail handoff "$constraints sets a driving cell in a form that cannot be left out: $line"
    }
}
set model_sdc $folder/logs/model_func_$corner.sdc
set sink [open $model_sdc w]
puts $sink [join $lines \n]
close $sink

set ::clock_tree_built 1
read_sdc $model_sdc

# The model's checks are scalars, so each input gets the slew that its driver gives in the block.
# OpenSTA times a port's load or slew that changes after the first timing update wrongly until the
# parasitics are read again, so they are read again after each such change.
source $folder/logs/slews_$corner.tcl
read_spef $spef

# The models go into logs/ first, and flow/handoff_margins.tcl writes the hand-off files from them.
set library $folder/logs/writer_$corner.lib
write_timing_model -library_name cloister_srp_$corner $library

# Area and leakage
# The writer gives the standard cells' area and no leakage. A hard macro takes its outline, and the
# leakage is the corner's own (the SRAMs' share is typical only, at every corner).
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
set picowatts [format %.1f [expr {$leakage * 1e12}]]

set source [open $library]
set text [read $source]
close $source
if {![regsub {\n(\s*)area\s*:\s*[0-9.eE+-]+\s*;?\s*\n} $text \
        "\n\\1area : $area ;\n\\1cell_leakage_power : $picowatts ;\n" text]} {
    check_fail handoff "no area line in $library"
}

# The writer lists the supplies as signal inputs. They become supply pins at the corner's voltage.
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
    check_fail handoff "no nominal voltage in $library"
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pattern "\n(\\s*)pin\\(\"$supply\"\\) \{\[^\}\]*\}"
    if {![regsub $pattern $text "\n\\1pg_pin(\"$supply\") {\n\\1  voltage_name : $supply;\n\\1  pg_type : $type;\n\\1}" text]} {
        check_fail handoff "no pin $supply in $library"
    }
}

# Figures with the block's own variation
# write_timing_model leaves the derates out, so its checks and clock-to-output tables are nominal, and
# it gives each arc one table, which a hold analysis would take as the earliest arrival. We keep its
# pins and tables and put in the timer's figures with the 5% (SRAM 10%) derates: the setup and hold
# of each input, and the latest and the earliest clock-to-output at each load of the tables. The late
# model is read with read_liberty -max and the early one with -min. The tables count the load outside
# the block, with the block's own wire inside them, so an output pin takes no capacitance of its own.
set_clock_uncertainty 0 [all_clocks]
set checks {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach delay {max min} {
            set type [expr {$delay eq "max" ? "setup_rising" : "hold_rising"}]
            foreach end [sta::find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 10 -endpoint_path_count 1] {
                set target [get_name [$end target_clk]]
                if {[get_ports -quiet [get_full_name [get_property $end endpoint]]] ne ""} continue
                if {[dict exists $checks $name $target $type $edge]} continue
                set points [get_property $end points]
                set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                set clock [sta::time_sta_ui [$end target_clk_delay]]
                set margin [sta::time_sta_ui [$end margin]]
                if {$delay eq "max"} {
                    dict set checks $name $target $type $edge [expr {$data - $clock + $margin}]
                } else {
                    dict set checks $name $target $type $edge [expr {$clock + $margin - $data}]
                }
            }
        }
    }
}

set loads {}
foreach {match index} [regexp -all -inline {index_1\("([^"]+)"\)} $text] {
    foreach load [split $index ,] {
        lappend loads [string trim $load]
    }
}
set arrivals {}
foreach load [lsort -real -unique $loads] {
    set_load $load [all_outputs]
    read_spef $spef
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach delay {max min} {
                foreach end [sta::find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 50 -endpoint_path_count 50] {
                    set start [get_full_name [get_property $end startpoint]]
                    set clock [get_name [get_property $end startpoint_clock]]
                    if {[get_ports -quiet $start] eq "" && ![dict exists $arrivals $delay $name $clock $edge $load]} {
                        set arrival [get_property [lindex [get_property $end points] end] arrival]
                        dict set arrivals $delay $name $clock $edge $load $arrival
                    }
                }
            }
        }
    }
}

proc rewrite {text checks arrivals} {
    set lines {}
    set pin ""
    set related ""
    set type ""
    set table ""
    set index {}
    set replaced 0
    set kept {}
    set output 0
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
            set output 0
        } elseif {[regexp {^\s*direction\s*:\s*output} $line]} {
            set output 1
        } elseif {$output && [regexp {^(\s*)capacitance\s*:} $line -> indent]} {
            set line "${indent}capacitance : 0.0000;"
        } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
        } elseif {[regexp {index_1\("([^"]+)"\)} $line -> values]} {
            set index [lmap load [split $values ,] { string trim $load }]
        } elseif {[regexp {^(\s*)values\(} $line -> indent]} {
            set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
            if {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
                set times {}
                foreach load $index {
                    if {![dict exists $arrivals $pin $related $edge $load]} {
                        check_fail handoff "no $edge arrival at $pin from $related with $load fF"
                    }
                    lappend times [format %.5f [dict get $arrivals $pin $related $edge $load]]
                }
                set line "${indent}values(\"[join $times ,]\");"
                incr replaced
            } elseif {$type in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint}} {
                if {[dict exists $checks $pin $related $type $edge]} {
                    set line "${indent}values(\"[format %.5f [dict get $checks $pin $related $type $edge]]\");"
                    incr replaced
                } else {
                    lappend kept "$pin $type $edge"
                }
            }
        }
        lappend lines $line
    }
    return [list [join $lines \n] $replaced $kept]
}

foreach {delay suffix} {max "" min _early} {
    lassign [rewrite $text $checks [dict get $arrivals $delay]] written replaced kept
    regsub {library \(cloister_srp_[A-Z]+\)} $written "library (cloister_srp_$corner$suffix)" written
    set sink [open $folder/logs/unmargined_$corner$suffix.lib w]
    puts -nonewline $sink $written
    close $sink
    puts "handoff: $corner$suffix model before margins, $replaced tables from the timer, [llength $kept] checks as the writer gave them"
    foreach check $kept {
        puts "handoff: $corner$suffix check as the writer gave it, $check"
    }
}

puts "handoff: $corner model from $constraints, area $area um2, leakage [format %.2f [expr {$leakage * 1e6}]] uW"
