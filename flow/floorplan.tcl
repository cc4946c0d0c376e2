# SRAM row along the south edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

set stations {}
set candidates {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64 { lappend stations [$inst getName] }
        fakeram_256x128 { lappend candidates [$inst getName] }
    }
}
set stations [lsort -dictionary $stations]
set candidates [lsort -dictionary $candidates]
if {[llength $stations] != 5 || [llength $candidates] != 4} {
    utl::error FLW 911 "expected 5 station and 4 candidate SRAMs, found [llength $stations] and [llength $candidates]"
}

# Columns from west to east, bottom macro first
# R0 has its pins on the west edge and MY on the east edge. The columns pair back to back, so every
# pin edge faces a channel that holds the address, write data and read capture registers. Lane pair j
# reads candidates j and j + 2, so C0 and C2 stand west and C1 and C3 east.
set columns [list \
    [list R0 [lindex $candidates 0]] \
    [list MY [lindex $candidates 2]] \
    [list R0 [lindex $stations 1] [lindex $stations 0]] \
    [list MY [lindex $stations 3] [lindex $stations 2]] \
    [list R0 [lindex $stations 4]] \
    [list MY [lindex $candidates 1]] \
    [list R0 [lindex $candidates 3]]]
set column_width 16.72
set channel 10.0

# The upper SRAM's first read pin lies 48 nm above its bottom edge. Abutted, the pin's M4 stub ends
# too close to the lower SRAM's blockage, so a stack leaves four rows between its macros.
set seam [expr {4 * 0.27}]

# The row is centred, with a channel between pairs.
set row_width [expr {[llength $columns] * $column_width + 3 * $channel}]
set x [expr {$core_left + ($core_width - $row_width) / 2}]
set x [expr {round($x / 0.054) * 0.054}]
set index 0
foreach column $columns {
    set orientation [lindex $column 0]
    set y $core_bottom
    foreach name [lrange $column 1 end] {
        set inst [$block findInst $name]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus LOCKED
        set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $seam}]
    }
    set x [expr {$x + $column_width}]
    if {$orientation eq "MY" && $index < [llength $columns] - 1} {
        set x [expr {$x + $channel}]
    }
    incr index
}
