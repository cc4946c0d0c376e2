# Placed database against its constraints, macros and supplies
set libraries [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_*.lib*]
lappend libraries {*}[glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x*.lib]
foreach library $libraries {
    read_liberty $library
}
read_db $::env(CI_DATABASE)
set block [ord::get_db_block]
set problems {}

# Constraints
# Sign-off reads the SDC with SIGNOFF_MODE set, so we do the same in func. In shift that holds scan_en at
# 1, and OpenSTA then passes no edge through the clock gates and calls every gated register
# unconstrained, while sign-off times them. Shift is read as the flow reads it, with scan_en free.
if {$::env(CI_MODE) ne "shift"} {
    set ::env(SIGNOFF_MODE) $::env(CI_MODE)
}
utl::teeStringBegin
read_sdc $::env(CI_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR|Error|Warning} $line]} {
        lappend problems "constraints: $line"
    }
}

utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
    if {[string trim $line] ne ""} {
        lappend problems "check_setup: $line"
    }
}

# Macros
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        lappend problems "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend problems "macro $name is oriented [$inst getOrient]"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend problems "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 9} {
    lappend problems "[llength $macros] macros instead of 9"
}

# Supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend problems "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
# Cells are not yet on their rows, so the grid is judged as in floorplanning.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend problems "supply: $net $message"
    }
}

foreach problem $problems {
    puts "CI: $problem"
}
puts "CI: [llength $problems] problems in $::env(CI_MODE) mode"
exit [expr {[llength $problems] > 0}]
