# Bad input for scripts/check_floorplan.py and scripts/scan_shift.py: a stitched database whose lock-up
# latch is taken out, so the last clk_csr flop drives the hold delay and the first clk flop directly.
# Run as CASE_DATABASE=in.odb CASE_OUTPUT=out.odb openroad -exit tests/cases/scan_crossing_no_latch.tcl
read_db $::env(CASE_DATABASE)
set block [ord::get_db_block]

set latch [$block findInst scan_lockup_latch]
if {$latch eq "NULL"} {
    utl::error FLW 941 "no scan_lockup_latch in $::env(CASE_DATABASE)"
}
set input [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
$output setDoNotTouch 0
odb::dbInst_destroy $latch

set loads [$output getITerms]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
}
odb::dbNet_destroy $output
puts "bypassed scan_lockup_latch: [llength $loads] loads moved to [$input getName]"
write_db $::env(CASE_OUTPUT)
