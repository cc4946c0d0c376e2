# Bad input for scripts/check_floorplan.py: a stitched database whose scan ports 4 and 5 trade chains, so
# that the chain that crosses from clk_csr to clk leaves scan port 4.
# Run as CASE_DATABASE=in.odb CASE_OUTPUT=out.odb openroad -exit tests/cases/scan_crossing_port.tcl
read_db $::env(CASE_DATABASE)
set block [ord::get_db_block]

foreach side {scan_in scan_out} {
    set first [$block findBTerm "$side\[4\]"]
    set second [$block findBTerm "$side\[5\]"]
    if {$first eq "NULL" || $second eq "NULL"} {
        utl::error FLW 976 "$side\[4\] or $side\[5\] missing"
    }
    set first_net [$first getNet]
    set second_net [$second getNet]
    if {$first_net eq "NULL" || $second_net eq "NULL"} {
        utl::error FLW 977 "$side\[4\] or $side\[5\] has no net"
    }
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
}
puts "scan ports 4 and 5 traded chains"
write_db $::env(CASE_OUTPUT)
