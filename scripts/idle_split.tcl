# Power of every cell in one window at one corner, with its place on the clock trees
source [file dirname [info script]]/idle_power.tcl

set block [ord::get_db_block]
set role {}
set parent {}

# Clock trees from the ports
# Each entry is a net, its tree, whether a gate lies above it, and the tree cell that drives it.
set queue {}
foreach port {clk clk_csr} {
    set terminal [$block findBTerm $port]
    if {$terminal eq "NULL" || [$terminal getNet] eq "NULL"} {
        check_fail idle_split "no net on the $port port"
    }
    lappend queue [list [$terminal getNet] $port 0 ""]
}
for {set next 0} {$next < [llength $queue]} {incr next} {
    lassign [lindex $queue $next] net tree gated driver
    set level [expr {$tree eq "clk_csr" ? "clk_csr" : ($gated ? "gated" : "free")}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $role $name]} {
            check_fail idle_split "$name is reached twice from the clock ports"
        }

        if {[regexp {^ICG} [$master getName]] && $pin eq "CLK"} {
            if {$tree eq "clk_csr"} {
                dict set role $name clk_csr_tree
            } elseif {[regexp {^u_\w+_gate\.} $name]} {
                dict set role $name root_gate
            } else {
                dict set role $name bank_gate
            }
            set below 1
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            dict set role $name [dict get {clk_csr clk_csr_tree gated gated_tree free free_tree} $level]
            set below $gated
        } elseif {[$master isSequential] && $pin eq "CLK"} {
            dict set role $name ${level}_register
            continue
        } elseif {[$master getType] eq "BLOCK"} {
            dict set role $name macro
            continue
        } else {
            check_fail idle_split "[$master getName] $name pin $pin is on the $tree tree but is no buffer, gate or register"
        }

        dict set parent $name $driver
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] $tree $below $name]
            }
        }
    }
}

# Trunk
# Buffers that drive a root gate, however far up, form the trunk, even where they also drive
# free-running registers.
set roots 0
dict for {name kind} $role {
    if {$kind ne "root_gate"} continue
    incr roots
    for {set cell [dict get $parent $name]} {$cell ne ""} {set cell [dict get $parent $cell]} {
        dict set role $cell trunk
    }
}
if {$roots == 0} {
    check_fail idle_split "no root gate (an ICG in a u_*_gate instance) on the clk tree"
}

# Every register must hang on a tree
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![dict exists $role [$inst getName]]} {
        check_fail idle_split "[$master getName] [$inst getName] has no clock from the clk or clk_csr port"
    }
}

# Cells
# Taps, fill and decaps have no Liberty and are left out.
set table [file rootname $::env(CHECK_VCD)]_$corner.tsv
set output [open $table w]
set scene [sta::cmd_scene]
set count 0
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} {
        check_fail idle_split "[get_full_name $cell] is not in the database"
    }
    set name [$inst getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set kind logic
    if {[dict exists $role $name]} {
        set kind [dict get $role $name]
    } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
        set kind macro
    } elseif {[[$inst getMaster] isSequential]} {
        check_fail idle_split "$name is a register without a role"
    }
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    puts $output [format "%s\t%s\t%s\t%.6e\t%.6e\t%.6e" $name [[$inst getMaster] getName] $kind $internal $switching $leakage]
    incr count
}
close $output

puts [format "idle_split: %s %d cells in %s, %d root gates" $corner $count $table $roots]
