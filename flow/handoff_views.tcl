# Abstract LEF and netlists of the final database
set folder $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Abstract
# write_abstract_lef gives the pins as placed and the supply straps on M9. Its obstructions start at
# the lowest shape rather than the die edge, and it covers the implant layers, which a chip's
# technology LEF need not have. We replace them with the whole outline on M1 to M9. It writes no
# symmetry, and the block may be mirrored or turned by 180 degrees but never by 90.
set lef $folder/cloister_srp.lef
write_abstract_lef -bloat_occupied_layers $lef
set source [open $lef]
set text [read $source]
close $source

set outline [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set obstruction "  OBS\n"
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 9} continue
    append obstruction "    LAYER [$layer getName] ;\n      RECT $outline ;\n"
}
append obstruction "  END\nEND cloister_srp"

if {![regsub {\n  OBS\n.*?\nEND cloister_srp} $text "\n$obstruction" text]} {
    puts "handoff: FAIL no obstructions in $lef"
    exit 1
}
if {![regsub {(\n  CLASS BLOCK ;\n)} $text "\\1  ORIGIN 0 0 ;\n  SYMMETRY X Y ;\n" text]} {
    puts "handoff: FAIL no CLASS BLOCK line in $lef"
    exit 1
}
set sink [open $lef w]
puts -nonewline $sink $text
close $sink

# Pins by side and layer, for the log
set sides {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
            dict incr sides "$side [[$box getTechLayer] getName]"
        }
    }
}
dict for {place count} $sides {
    puts "handoff: pins $place $count"
}

# Netlists
# The timing netlist leaves out every cell without a signal pin (taps, fill and decaps, which have
# no Liberty). The netlist for chip LVS keeps the decaps, whose devices the layout holds, and
# leaves out fill and taps, which have none.
set physical {}
set empty {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
        if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
            lappend empty [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $folder/cloister_srp.v
write_verilog -include_pwr_gnd -remove_cells $empty $folder/cloister_srp_pg.v
puts "handoff: LEF and netlists in $folder"
