# Cloister-SRP

Cloister-SRP is the interference predictor of one radio of our Wi-Fi access point. On a multi-AP
trigger from the MAC it projects four candidate two-stream precoders onto the channels of our own
station and up to four neighbouring stations, finds for each candidate the highest transmit power
that keeps every named neighbour under its limit and meets our SINR target, and returns one
candidate with its power code. It is a flat hard macro in ASAP7 at 1.125 GHz (889 ps) with nine
SRAMs and four projection lanes, placed three times on the chip.

![layout](runs/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), chip integration is in
[doc/integration.rst](doc/integration.rst), and the review table is in
[doc/design_review.rst](doc/design_review.rst). Runs and their records are in
[runs/](runs/index.rst).

## Status

The design is **not signed off**. The RTL, testbench and flow through detailed placement are in
place; the clock tree, routing and the full sign-off run are the open work. RTL freeze has not
been declared.

| target | limit | measured | commit, run | state |
|---|---|---|---|---|
| decision time at 4 lanes | 2,860 cycles (10,240/4 + 300) | 2,655 cycles | 9f790ac, `signoff --only bench` (workload) | closed |
| lanes | 1, 2 or 4, nearest 50,000 placed cells | 4 (49,617 placed cells) | 9f790ac, base placement 3 | closed |
| setup at SS, `func`, placed (ideal clocks) | 0 ps | clk +22.6 ps, clk_csr +172.4 ps | 9f790ac, base placement 3 | met at placement; open until routed |
| RTL line and branch coverage | 90% | 100% lines, 99.3% branches | 9f790ac, `signoff --only coverage,mutants` | closed |
| mutants caught | 85% of 30, 70% of 20 in control | 93%, 80% | 9f790ac, same run | closed |
| utilization at the floorplan | 54% | 54.1% (56% placed with taps) | 9f790ac, `make check-floorplan` | closed |
| outline | 1.6:1 | 215.2 x 134.2 um core | 9f790ac, base placement 3 | closed |
| scan chains | 16, one domain each, within 10% | 16, one domain each, 283 to 389 flops | 9f790ac, `make check-floorplan` | open (`scan_balance`) |
| clock insertion at SS | 350 ps | not yet built | | open |
| hold at FF, IR drop, DRC, LVS, power, Vt mix, idle power | specification's limits | not yet run | | open |

## Use

Tools: the machine's OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, Python 3 with pytest, and the `signoff` command, which is the project's
sign-off and is needed to judge any result.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, `signoff --only lock,design,bench,mutants`, the flow through global placement with its constraint and floorplan checks, and `signoff --early` on the placed database |
| `make place` | synthesis, floorplan, grid, scan swap, global placement, chain stitching and detailed placement |
| `make report-place` | placed timing at SS by clock |
| `make check-floorplan` | floorplan and scan targets on a placed database |

`build/` holds every result. A stage is redone when the content of its inputs changes
(`flow/freshen.py`), so a kept build folder stays in step with the checkout.

CI runs `.ci/run`, which installs what the checks use and calls `make ci`.
