# Clock wires
# cts.mk routes the clock nets on M6 and M7, so the tree builder sees those layers. A chain of BUFx16f
# 100 um apart takes 0.37 ps/um there at SS, against 0.44 on M5 and 0.66 with the platform's clock
# estimate of 51 ohm/um.
set_wire_rc -clock -layers {M6 M7}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Gates at the clock entries
# The srp_clock_gate cells are the only ICGx2 cells, and they are the root gates: on clk the ingress,
# data, SRAM, lane, power and control gates, and on clk_csr the register file's gate. Every other ICG
# straight on a clock port's net is a bank gate, from synthesis or from srp_bank_gate.
proc entry_gates {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set roots {}
    set banks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || ![string match ICG* [[$inst getMaster] getName]]} continue
        if {[string match ICGx2_* [[$inst getMaster] getName]]} {
            lappend roots $inst
        } else {
            lappend banks $inst
        }
    }
    set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
    return [list [lsort -command $by_name $roots] [lsort -command $by_name $banks]]
}

lassign [entry_gates clk] root_gates bank_gates
lassign [entry_gates clk_csr] csr_root_gates csr_bank_gates
set wrapper_roots 0
foreach inst [$block getInsts] {
    if {[string match {*_gate.u_cell} [$inst getName]] && [string match ICGx2_* [[$inst getMaster] getName]]} {
        incr wrapper_roots
    }
}
if {[llength $root_gates] + [llength $csr_root_gates] != $wrapper_roots} {
    utl::error FLW 931 "expected $wrapper_roots root clock gates on clk and clk_csr, found\
        [expr {[llength $root_gates] + [llength $csr_root_gates]}]"
}

# Clock gate sizes
# Each gate drives a tree of its own, and the deepest chain of gates and trees sets the insertion delay,
# so we give root gates ICGx5 and bank gates ICGx3, both SLVT like the tree's buffers.
set root_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set bank_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
set resized 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact [concat $root_gates $csr_root_gates] $inst] >= 0} {
        $inst swapMaster $root_master
    } else {
        $inst swapMaster $bank_master
    }
    incr resized
}
utl::info FLW 934 "sized $resized clock gates"

# Gates under the clock entry
# Every gate straight on a clock port stands in a row just below the north core edge, centred on its
# port's pin, so the tree builder's top level is a few microns long: clk's gates in the third row and
# clk_csr's in the fifth. Their enable registers take port inputs and are placed with the other port
# registers, since they must be clocked at the mean arrival; the enable wire has about 480 ps.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set root_slot [expr {round(4.0 * $dbu)}]
set bank_slot [expr {round(1.6 * $dbu)}]
set entry_gates {}
foreach {port roots banks row} [list clk $root_gates $bank_gates 3 clk_csr $csr_root_gates $csr_bank_gates 5] {
    set pin_box [[$block findBTerm $port] getBBox]
    set entry_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set row_width [expr {[llength $roots] * $root_slot + [llength $banks] * $bank_slot}]
    set x [expr {$entry_x - $row_width / 2}]
    set y [expr {[$core yMax] - $row * $row_height}]
    foreach gate [concat $banks $roots] {
        set slot [expr {[lsearch -exact $roots $gate] >= 0 ? $root_slot : $bank_slot}]
        set cell_x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        $gate setLocation $cell_x $y
        $gate setPlacementStatus PLACED
        lappend entry_gates $gate
        set x [expr {$x + $slot}]
    }
}
detailed_placement
foreach gate $entry_gates {
    $gate setPlacementStatus FIRM
}
utl::info FLW 932 "placed [llength $root_gates] root and [llength $bank_gates] bank gates under clk, [llength $csr_root_gates]\
    root and [llength $csr_bank_gates] bank gates under clk_csr"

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
