# Clock wires
# cts.mk routes the clock nets on M6 and M7, so the tree builder sees those layers. A chain of BUFx16f
# 100 um apart takes 0.37 ps/um there at SS, against 0.44 on M5 and 0.66 with the platform's clock
# estimate of 51 ohm/um.
set_wire_rc -clock -layers {M6 M7}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# Gates on the free-running clock
# The srp_clock_gate cells are the only ICGx2 there. The other gates on clk come from synthesis and gate
# banks of shadow and control registers.
set root_gates {}
set bank_gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match ICGx2_* [[$inst getMaster] getName]]} {
        lappend root_gates $inst
    } else {
        lappend bank_gates $inst
    }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set root_gates [lsort -command $by_name $root_gates]
set bank_gates [lsort -command $by_name $bank_gates]
set wrapper_gates 0
foreach inst [$block getInsts] {
    if {[string match {*_gate.u_cell} [$inst getName]]} { incr wrapper_gates }
}
if {[llength $root_gates] != $wrapper_gates} {
    utl::error FLW 931 "expected $wrapper_gates root clock gates on clk, found [llength $root_gates]"
}

# Enable logic of a gate: the cell on ENA and the registers that feed it
proc enable_cells {gate} {
    set cells {}
    set net [[$gate findITerm ENA] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        lappend cells $driver
        foreach input [$driver getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            foreach source [[$input getNet] getITerms] {
                if {[$source isOutputSignal] && [string match SDFH* [[[$source getInst] getMaster] getName]]} {
                    lappend cells [$source getInst]
                }
            }
        }
    }
    return $cells
}

# Clock gate sizes
# Each gate drives a tree of its own, and the deepest chain of gates and trees sets the insertion delay,
# so we give root gates ICGx5 and bank gates ICGx3, both SLVT like the tree's buffers.
set root_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set bank_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
set resized 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $root_gates $inst] >= 0} {
        $inst swapMaster $root_master
    } else {
        $inst swapMaster $bank_master
    }
    incr resized
}
utl::info FLW 934 "sized $resized clock gates"

# Gates under the clock entry
# Every gate on clk stands in the third row below the north core edge, centred on the clock pin, so the
# tree builder's top level is a few microns long. Root gates take their enable NAND and enable register
# along.
set pin_box [$clock_port getBBox]
set entry_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set root_slot [expr {round(4.0 * $dbu)}]
set bank_slot [expr {round(1.6 * $dbu)}]
set row_width [expr {[llength $root_gates] * $root_slot + [llength $bank_gates] * $bank_slot}]
set x [expr {$entry_x - $row_width / 2}]
set y [expr {[$core yMax] - 3 * $row_height}]
foreach gate [concat $bank_gates $root_gates] {
    set cells [list $gate]
    set slot $bank_slot
    if {[lsearch -exact $root_gates $gate] >= 0} {
        set slot $root_slot
        # The ingress data gates take tready as their enable, and that register stays at the west pins.
        if {![string match *_data_gate* [$gate getName]]} {
            lappend cells {*}[enable_cells $gate]
        }
    }
    set cell_x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    foreach inst $cells {
        $inst setLocation $cell_x $y
        $inst setPlacementStatus PLACED
        set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
    }
    set x [expr {$x + $slot}]
}
detailed_placement
foreach gate [concat $bank_gates $root_gates] {
    $gate setPlacementStatus FIRM
}
utl::info FLW 932 "placed [llength $root_gates] root and [llength $bank_gates] bank clock gates under the clock entry"

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of their port
# registers. We take their clock pins off now and hang them on the register tree after it is built.
global sram_clock_nets
set sram_clock_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    dict set sram_clock_nets [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
}
utl::info FLW 933 "took [dict size $sram_clock_nets] SRAM clock pins off the tree"
