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

The design is **not signed off**. The closure changes are built: registered resets, ungated SRAM
channels and ingress data banks, one station-row copy a lane, 16 balanced scan chains with one
`clk_csr` to `clk` crossing through a lock-up latch, a dense M8/M9 grid aligned to the bumps, hold
repair in both modes, and a closure ECO stage on the routed database. The figures below come from
one rebuild of those changes in a kept build folder (run `r13`, flow of commit a4500b2, `NUM_CORES=8`,
[runs/2026-12-23-route-3.rst](runs/2026-12-23-route-3.rst)), on which `signoff run` ran every group.
That rebuild sized its core from the new synthesis and missed the frozen outline (30,309 um2 against
30,396), so the outline is now given as coordinates (commit 7e38df9). A clean `make signoff` of that
commit, from a fresh clone with an empty build folder at `NUM_CORES=12`, was started and had not
ended when this was written; its figures replace these when it lands. The first full run's figures
(flow commit 749cd10) are in [runs/2026-12-23-route-2.rst](runs/2026-12-23-route-2.rst).

| target | limit | measured (run `r13` unless named) | state |
|---|---|---|---|
| decision time at 4 lanes | 2,860 cycles (10,240/4 + 300) | 2,655 cycles (bench, sign-off's `bench` group) | closed |
| lanes | 1, 2 or 4, nearest 50,000 placed cells | 4; 49,755 cells at synthesis, 59,008 at the end | closed |
| outline | die 219.33 x 138.58 um (30,396 um2), fixed at RTL freeze | 30,309 um2 in `r13`; fixed as coordinates since 7e38df9, not yet built | open |
| setup, `func` | 0 ps at SS | SS -24.3 ps (5 endpoints, TNS -72.7 ps, lane stage 5 to 6); TT +128.1; FF +192.4 | open |
| hold, `func` and `shift` | 0 ps | SS +14.5; TT +3.7; FF -2.3 ps (one SRAM capture register into a lane SI pin) | open |
| setup, `shift` | 0 ps | +1,395.1 ps at SS | closed |
| clock insertion, `clk` at SS | 350 ps | 333.2 ps mean, 423.8 ps max, skew 135.9 ps (`make clock-report`); TT 261.3 / 352.3; FF 225.3 / 319.9 | open (`clock_report`) |
| port registers against the mean | sign-off's limit | 28.0 ps port skew | closed |
| clock-pin slew at TT | 60 ps | 119.7 ps, 8 of 5,671 pins (lane leaves) | open |
| data slew at SS, capacitance | 320 ps, Liberty | 0 pins over, 0 | closed |
| routing, DRC, antennas, LVS | 0, pass | overflow 0, router 0 markers, sign-off's routing, DRC (deck sampled in windows) and LVS groups pass | closed |
| static IR drop at SS | 3% a rail (18.9 mV) | VDD 2.55% (16.0 mV), VSS 2.31% (14.5 mV) at 69.3 mW | closed |
| SRAM power counted for the IR drop | 3 mW a 256x64, 5 mW a 256x128 | 3.35 and 5.35 mW each (`make sram-power`) | closed |
| Vt mix | SLVT at most 28%, RVT at least 35% | SLVT 7.6%, LVT 15.4%, RVT 77.0% of 59,008 cells | closed |
| idle power | at most 15% of full load at SS | 13.7% at SS, 9.8% at TT (`make idle-power`) | closed |
| leakage at TT | before and after recovery | 114.9 uW in standard cells before and after: recovery undid every swap, since the database already missed hold at FF; SRAMs 1,160.1 uW | reported |
| RTL coverage, mutants | 90%; 85% of 30, 70% of 20 in control | 100%; 28 of 30, 18 of 20 (seed 1) | closed |
| equivalence, gate-level simulation | pass | not judged on `r13` (sign-off compared against an old netlist, fixed in 7e38df9) | open |
| scan | 16 chains within 10%, every chain shifts | 16 chains of 354 and 355 flops, 48 of 48 shifts at `clk_csr` -50, 0 and +50 ps | closed |
| four-state outputs after reset | none unknown | 9 of 9 known | closed |
| hand-off views | GDS, LEF, netlist, SPEF, SDC, Liberty | written and checked on the first run's database ([runs/2026-12-23-handoff-1.rst](runs/2026-12-23-handoff-1.rst)); not on `r13` | open |
| `make signoff` run time | | not yet measured in one piece; `r13` took about 75 minutes from synthesis to GDS at 8 threads | open |

What is open, and why:

- **Clock insertion, clock-pin slew and lane setup.** With the SRAM group's nested gates gone, the
  lane root gate's branch is the deepest: synthesis nests bank gates under it (962 registers behind
  one), its latest registers sit at 423.8 ps, and its leaf nets, routed on M6/M7, carry the slew
  misses. The lane stage 5 to 6 setup miss spans two of those nested gates. The next change is the
  one made for the SRAM group, no register below the lane root gate behind a second gate. A trial
  of it (branch `lane-gating-trial`, [runs/2026-12-23-cts-4.rst](runs/2026-12-23-cts-4.rst)) left
  no nested gate under the lane and power gates, and the tree's estimate on M6/M7 at SS fell from
  333.7 / 396.7 ps (mean / max) to 280.4 / 324.4 ps with skew 101.4 -> 58.9 ps; it has not been
  routed or reviewed.
- **Hold at FF.** The ECO's reroute left one scan path at -2.3 ps after its hold pass had seen +9.3 ps.
  The leakage recovery that follows counts that miss as its own and undoes every swap.
- **Outline.** Fixed in the flow; the clean run builds it.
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
| `make final` | every stage to the final database and GDS: clock tree, routing, the closure ECO (`make eco`), leakage recovery and the final report |
| `make handoff` | GDS, abstract LEF, netlist and supply netlist, SPEF, SDC of each mode, scan chain file, and a Liberty model (late and early) at SS, TT and FF in `build/handoff` |
| `make project-checks` | scan shift, four-state simulation, clock insertion and skew, Vt mix, idle power, leakage and SRAM power on the final database |
| `make signoff NUM_CORES=10` | `make final`, then `signoff run --record`, the hand-off views and the project checks; it ends on their verdicts |

`build/` holds every result. A stage is redone when the content of its inputs changes
(`flow/freshen.py`), so a kept build folder stays in step with the checkout.

CI runs `.ci/run`, which installs what the checks use and calls `make ci`. A trial of `.ci/run` in a
fresh clone with an empty HOME (commit a4500b2) took 721 s and ended `5 passed, 0 failed`, while a
flow run shared the machine.
