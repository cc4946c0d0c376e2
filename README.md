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

The design is **not signed off**, and the whole sign-off run has not been made yet. The RTL is
frozen at commit 9f790ac (see [doc/spec.rst](doc/spec.rst), RTL freeze), together with the
outline: a core of 215.24 x 134.19 um (28,883 um2) in a die of 219.33 x 138.58 um (30,395 um2).
Placement, the clock tree and global routing are built. Detailed routing of `base` with double-width trunks was stopped at 317 markers (iteration 16,
all on the trunks). With the trunks at default width and double spacing (`flow/route_trunks.tcl`), a
trial copy of the same global route fell to 2 markers (M4 spacing at the stacked SRAMs' seams,
see below) and was still running its last iterations when this state was committed, so there is no
GDS, no final database and no hand-off view yet. The picture above is the
globally routed database. Figures name the commit they were measured on and the run that measured
them; the runs are in [runs/](runs/index.rst), and the open items in `signoff/pending`.

| target | limit | measured | commit, run | state |
|---|---|---|---|---|
| decision time at 4 lanes | 2,860 cycles (10,240/4 + 300) | 2,655 cycles | 9f790ac, `signoff --only bench` (workload) | closed |
| lanes | 1, 2 or 4, nearest 50,000 placed cells | 4 (49,662 placed cells; 60,230 with tree and hold buffers) | 9f790ac, base placement 4, global route 2 | closed |
| setup at SS, `func` | 0 ps | -2.8 ps (9 endpoints) at global route; +27.6 ps placed | 9f790ac, flow a4ceabe, base global route 2 | open |
| hold at FF, `func` | 0 ps | +13.0 ps at global route | same run | open until routed |
| clock insertion at SS | 350 ps | 328 ps mean, 371 ps max | same run | open (`clock_report`) |
| clock skew, port registers | sign-off's limits | 92 ps skew; port registers within 33.6 ps of the mean | same run | open until routed |
| global-route overflow | 0 | 0 | same run | closed |
| RTL coverage | 90% lines and branches | 100% and 99.3% (the two unreachable saturation arms excluded) | 9f790ac, `signoff --only coverage,mutants` | closed |
| mutants caught | 85% of 30, 70% of 20 in control | 93%, 80% | 9f790ac, same run | closed |
| logic: size, structure, equivalence, RTL match, crossings, gate simulation | pass | pass on the clock-tree database | 9f790ac, `signoff -D stage=4_cts --only size,structure,crossings,gatesim,equiv,rtl` | passed early; open until run on the final database |
| constraints before routing | pass | lock, taps, exceptions, constrained and sdc pass | 9f790ac, `signoff --early` on global placement | closed |
| utilization at the floorplan | 54% | 54.2% | 9f790ac, `make check-floorplan` | closed |
| outline | 1.6:1 | 1.604:1 core | 9f790ac, base placement 4 | closed |
| scan chains | 16, one domain each, within 10% | 16, one domain each, 283 to 389 flops; all shift end to end | 9f790ac, `make check-floorplan`, `make scan-shift` on the placed database | open (`scan_balance`, review R12) |
| Vt mix | SLVT at most 28%, RVT at least 35% | SLVT 6.5%, RVT 73.2% at placement | 9f790ac, `make vt-mix` on the placed database | open until final |
| idle power | at most 15% of full load | 5.9% at placement, no tree | 9f790ac, `make idle-power` on the placed database | open until final |
| leakage at TT | reported before and after recovery | 57.2 uW standard cells at placement | 9f790ac, `make leakage` | open until final |
| routing DRC, antennas, IR drop, DRC and LVS of the GDS, power | specification's limits | not run | | open |

Known faults for the next floorplan run, both in `flow/floorplan.tcl`:

- The candidate columns stand C0, C1 west and C2, C3 east. The specification's floorplan has C0 and
  C2 west and C1 and C3 east, under the lane pairs that read them (lane pair j takes candidate j of
  each group). Timing met at placement either way, but the wires from the candidate SRAMs to the
  lanes are longer than planned.
- The stacked station SRAMs abut, and the router leaves two M4 spacing markers at each seam
  (read_data[0] of the upper macro against the lower one). A gap between the two macros of a stack
  is needed.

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
| `make project-checks` | scan shift, four-state simulation, clock insertion and skew, Vt mix, idle power and leakage on the final database |

`build/` holds every result. A stage is redone when the content of its inputs changes
(`flow/freshen.py`), so a kept build folder stays in step with the checkout.

CI runs `.ci/run`, which installs what the checks use and calls `make ci`. A trial of `.ci/run` in a
fresh clone with an empty HOME (commit 1477be4 and later flow files, machine shared with routing runs)
took 22.5 minutes and ended `5 passed, 0 failed`.
