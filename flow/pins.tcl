# Pins of release 1.1
# Release 1.2 drops into the chip's floorplan of 1.1, so every signal pin takes the layer, shape and place
# that it has in 1.1's final database. signoff/start/cloister_srp_1_1_pins.def holds them (written by
# scripts/pins_def.tcl) and is also the start of sign-off's [frozen] check. The pins are FIRM (FIXED in
# DEF), so the flow's pin placer, which runs after this hook, places none of them, and the check at the
# end of this hook and flow/pins_check.tcl after the pin placer fail the stage on any pin that is
# missing, extra or moved.
proc release_pins {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set source [open $path]
    set text [read $source]
    close $source
    if {![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> def_units]} {
        utl::error FLW 960 "$path has no UNITS line"
    }
    set scale [expr {$dbu / $def_units}]
    if {$scale * $def_units != $dbu} {
        utl::error FLW 961 "$path counts $def_units units a micron, which the database's $dbu do not divide"
    }
    if {![regexp {\nPINS [0-9]+ ;\n(.*)\nEND PINS} $text -> section]} {
        utl::error FLW 962 "$path has no PINS section"
    }
    set pins {}
    foreach entry [lrange [split [regsub -all {(^|\n)\s+- } $section "\x01"] "\x01"] 1 end] {
        set entry [string map {\n " "} $entry]
        if {![regexp {^\s*(\S+)\s+\+ NET} $entry -> name]} {
            utl::error FLW 963 "unparsed pin entry in $path: [string range $entry 0 80]"
        }
        if {[string match "*+ SPECIAL*" $entry]} continue
        set pattern {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)\s+\+ (PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+) ;}
        if {![regexp $pattern $entry -> layer x1 y1 x2 y2 status x y orientation] || $orientation ne "N"
                || [regexp -all {\+ LAYER} $entry] != 1} {
            utl::error FLW 964 "pin $name in $path is not one shape in orientation N"
        }
        set box [lmap value [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] \
            {expr {$value * $scale}}]
        dict set pins [string map {\\ {}} $name] [list $layer $box]
    }
    return $pins
}

proc compare_release_pins {pins} {
    set block [ord::get_db_block]
    set wrong {}
    set seen 0
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        incr seen
        set name [$bterm getName]
        set bpins [$bterm getBPins]
        if {![dict exists $pins $name] || [llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
            lappend wrong $name
            continue
        }
        lassign [dict get $pins $name] layer box
        set shape [lindex [[lindex $bpins 0] getBoxes] 0]
        if {[[$shape getTechLayer] getName] ne $layer
                || [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] ne $box} {
            lappend wrong $name
        }
    }
    if {$seen != [dict size $pins] || [llength $wrong]} {
        utl::error FLW 965 "[llength $wrong] of $seen signal pins differ from release 1.1's\
            ([dict size $pins] in the start): [lrange $wrong 0 9]"
    }
    return $seen
}

global release_pins
set release_pins [release_pins $::env(CLOISTER_PINS_DEF)]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
dict for {name entry} $release_pins {
    lassign $entry layer box
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 966 "release 1.1 has a pin $name that the netlist lacks"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
    $bpin setPlacementStatus FIRM
}
utl::info FLW 967 "placed [compare_release_pins $release_pins] signal pins as release 1.1 has them"
