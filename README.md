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

The design is **not signed off**. The first full pass is built: in a fresh clone with an empty
build folder, `make signoff` built every stage to GDS and ran the whole `signoff run` (every group,
`func` and `shift`, SS, TT and FF), the hand-off views and the project checks. It took several
invocations, since the final stage and two project checks had faults that the run showed (see the
run-time row). The verdict is SIGNOFF OPEN: every check that
fails stands in `signoff/pending` with its figure and cause. The RTL is frozen at commit 9f790ac (see
[doc/spec.rst](doc/spec.rst), RTL freeze), together with the outline. The figures below come from
that run (flow commit 749cd10, `NUM_CORES=10`), recorded in [runs/signoff.csv](runs/signoff.csv)
and [runs/2026-12-23-route-2.rst](runs/2026-12-23-route-2.rst), unless the row names another run.

| target | limit | measured | state |
|---|---|---|---|
| decision time at 4 lanes | 2,860 cycles (10,240/4 + 300) | 2,655 cycles | closed |
| lanes | 1, 2 or 4, nearest 50,000 placed cells | 4; 49,611 placed cells, 61,190 at the end with tree and repair buffers | closed |
| outline | 1.6:1, fixed at RTL freeze | core 215.24 x 134.19 um (28,884 um2), die 219.33 x 138.58 um (30,396 um2) | closed |
| utilization at the floorplan | 54% | 54.2%; 60.3% at the end | closed |
| setup, `func` | 0 ps at SS | SS -4.9 ps (8 endpoints, TNS -20.9 ps); TT +82.2 ps; FF +113.6 ps | open |
| hold, `func` | 0 ps | SS +1.9 ps; TT -6.6 ps and FF -9.9 ps (one endpoint, `scan_in[7]` to an SI pin) | open |
| setup and hold, `shift` | 0 ps | setup +574.9 ps or more; hold SS -16.7, TT -20.4, FF -23.0 ps (at most 10 endpoints, AXI4-Lite inputs into `clk_csr` registers), output hold FF -1.8 ps | open |
| clock insertion, `clk` at SS | 350 ps | 347.6 ps mean, 383.0 ps max, skew 77.2 ps (`make clock-report`); TT 273.2 / 305.3 ps, FF 236.1 / 267.1 ps | open (`clock_report`) |
| port registers against the mean | sign-off's limit | 42.0 ps (sign-off's port skew), passed | closed |
| clock-pin slew at TT | 60 ps | 89.4 ps, 6 of 6,116 pins | open |
| data slew at SS | 320 ps | 375.4 ps, 29 pins | open |
| global-route overflow | 0 | 0 (20.1% of resources) | closed |
| routing DRC, antennas | 0 | router 0 after 5 passes, antennas 0; sign-off's routing and DRC groups pass (the DRC deck ran on 62 of 308 windows) | closed |
| LVS | pass | pass (metal traced to the cells' pins; the kit has no LVS deck, SRAMs as black boxes) | closed |
| signal layers | M2 to M7, M8 and M9 for power | as required, sign-off's routing group | closed |
| static IR drop | 3% a rail | VDD 8.83% (61.8 mV), VSS 10.41% (72.9 mV) at 98.4 mW full load | open |
| Vt mix | SLVT at most 28%, RVT at least 35% | SLVT 6.9%, LVT 11.5%, RVT 81.6% of 61,190 cells | closed |
| idle power | at most 15% of full load | 9.7% at TT: 3.38 mW idle against 34.84 mW at full load in standard cells (`make idle-power`, run after the last `make signoff` once its VCD fault was fixed) | closed |
| leakage at TT | before and after recovery | standard cells 154.3 uW before, 141.5 uW after (3,697 cells to RVT); SRAMs 1,160.1 uW | reported |
| RTL coverage | 90% lines and branches | 100% and 100% (the two unreachable saturation arms excluded) | closed |
| mutants caught | 85% of 30, 70% of 20 in control | 93%, 80% | closed |
| equivalence, crossings, gate-level simulation, structure | pass | pass | closed |
| scan | 16 chains, one domain each, within 10%; every chain shifts | 16 chains of 283 to 389 flops, all 16 shift end to end on the final netlist | open (`scan_balance`, review R12) |
| four-state outputs after reset | none unknown | 9 of 9 known | closed |
| `make signoff` run time | | not measured in one piece. Synthesis through fill took 3,694 s; the final stage, which was redone for faults in its hook, then took about 15 minutes; the last invocation, with every stage current, took 1,385 s for the sign-off run, the hand-off views and the checks. A clean run should take about 100 minutes at 10 threads (estimate). | open |

What is open, and why:

- **IR drop.** The workload draws 98.4 mW at full load, 62.5 mW of it in the SRAM views by sign-off's count, against
  the 55 mW that the grid was planned for, and each rail is fed at six single points under the
  planned bumps. The worst drop lies between the bumps over the macro row. The grid's lower layers
  and the feed points under each bump are the next work.
- **Clock insertion and clock-pin slew.** The SRAM root gate's tree crosses the macro row before
  the write-data bank gates that synthesis nests under it, and the tree builder pads every other
  branch to that depth. Trials with smaller leaf clusters, gates moved to the root and delay-buffer
  trimming did not lower the maximum ([runs/2026-12-23-cts-2.rst](runs/2026-12-23-cts-2.rst)). The
  fix is structural: the write-data banks off the nested gates, or a gate of their own per channel.
- **Setup, hold and data slew.** These are small and are what a closure ECO on the routed database
  is for. A trial of that ECO (repair, incremental global and detailed route) rerouted much of the
  design in its first pass, so it was not put into this run; it stands as the next step.
- **Hold in `shift`.** The AXI4-Lite inputs count from `clk` in shift and reach `clk_csr`
  registers, so the 58 ps window applies, and the flow repairs hold in `func` only.
- **Scan balance.** One domain a chain and 16 chains within 10% cannot both hold at this size
  (review R12).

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
| `make final` | every stage to the final database and GDS: clock tree, routing, leakage recovery and the final report |
| `make handoff` | GDS, LEF, netlist, SPEF, SDC and a Liberty model at SS, TT and FF in `build/handoff` |
| `make project-checks` | scan shift, four-state simulation, clock insertion and skew, Vt mix, idle power and leakage on the final database |
| `make signoff NUM_CORES=10` | `make final`, then `signoff run --record`, the hand-off views and the project checks; it ends on their verdicts |

`build/` holds every result. A stage is redone when the content of its inputs changes
(`flow/freshen.py`), so a kept build folder stays in step with the checkout.

CI runs `.ci/run`, which installs what the checks use and calls `make ci`. A trial of `.ci/run` in a
fresh clone with an empty HOME (commit f761308) took 2,335 s and ended `5 passed, 0 failed`. It ran
synthesis and global placement twice, because kept results looked older than a file that synthesis
writes. `flow/freshen.py` now dates them just before the run, and the early sign-off step then ran
in that clone in 48 s with no stage redone.
