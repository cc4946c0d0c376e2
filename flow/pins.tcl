# Pin sides
# Streams enter on the west edge, the MAC and AXI4-Lite ports on the north edge with the clocks and
# resets at its centre, and scan on the east edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set left [expr {[$die xMin] / double($dbu)}]
set width [expr {[$die dx] / double($dbu)}]
set centre [expr {$left + $width / 2}]

set_io_pin_constraint -region left:* -pin_names [get_ports {snap_* cand_*}]
set_io_pin_constraint -region top:[expr {$centre - 4}]-[expr {$centre + 4}] \
    -pin_names [get_ports {clk clk_csr rst_n rst_csr_n}]
set_io_pin_constraint -region top:[expr {$centre - 0.4 * $width}]-[expr {$centre - 6}] \
    -pin_names [get_ports {trig_* res_*}]
set_io_pin_constraint -region top:[expr {$centre + 6}]-[expr {$centre + 0.45 * $width}] \
    -pin_names [get_ports {csr_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {scan_*}]
