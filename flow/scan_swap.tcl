# Scan flop swap
# The flow's scan_replace fails on this platform, so we replace each DFFHQN by the SDFH of the same
# drive through odb. SDFH matches DFFHQN with SE low (QN is the inverted D). SI takes the flop's own
# D net until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} $master_name -> drive vt]} {
        if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
            utl::error FLW 902 "[$inst getName] ($master_name) has no scan twin"
        }
        continue
    }
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm QN] connect $output
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $data
    incr swapped
}
utl::info FLW 903 "Swapped $swapped flops for scan flops"

# Clock gates
# Every ICG, from the RTL or from synthesis, must open in shift.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
        utl::error FLW 904 "[$inst getName] has its SE off scan_en"
    }
}
