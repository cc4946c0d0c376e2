# Outline, rows, pins and macros of a final database as a DEF, the start of a drop-in release's frozen check
set database $::env(PINS_DEF_DATABASE)
set output $::env(PINS_DEF_OUTPUT)
set source $database
if {[info exists ::env(PINS_DEF_SOURCE)]} {
    set source $::env(PINS_DEF_SOURCE)
}
if {![file exists $database]} {
    puts "pins_def: FAIL $database does not exist"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# Cells, fill and routing
# A dont_touch net or cell refuses to be taken apart, so the marks go first.
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
# Sign-off's frozen check refuses a start that holds no cell, so the SRAM macros stay as placed.
# Without placement among the kept kinds, nothing compares them.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
foreach net [$block getNets] {
    if {[llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}

set pins 0
foreach bterm [$block getBTerms] {
    incr pins [llength [$bterm getBPins]]
}
if {$pins == 0 || [llength [$block getRows]] == 0} {
    puts "pins_def: FAIL no pins or no rows in $database"
    exit 1
}

set scratch $output.partial
write_def $scratch

# Header
set input [open $scratch]
set text [read $input]
close $input
file delete $scratch
set file [open $output w]
puts $file "# Outline, rows, pins and macros of [$block getName], written by scripts/pins_def.tcl from $source."
puts $file "# Generated file: write it again with that script rather than edit it."
puts -nonewline $file $text
close $file
puts "pins_def: $output from $database, [llength [$block getBTerms]] ports, $pins pins,\
    [llength [$block getRows]] rows, [llength [$block getInsts]] macros"
