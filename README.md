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

The design is **not signed off**: clock insertion and clock-pin slew are open, and every other check
of `signoff run` passes. The figures below come from one clean `make signoff` of commit 7e38df9 in a
fresh clone with an empty build folder at `NUM_CORES=12`
([runs/2026-12-23-route-4.rst](runs/2026-12-23-route-4.rst), sign-off figures in
[runs/signoff.csv](runs/signoff.csv)). Its sign-off verdict was FAIL only because two pending rows,
written from an earlier rebuild, had nothing left under them; they were removed in 7316118 and
sign-off was run again on the same database: SIGNOFF OPEN, 27 groups passed, `clocks` open. The closure changes behind it are registered resets,
ungated SRAM channels and ingress data banks, one station-row copy a lane, 16 balanced scan chains
with one `clk_csr` to `clk` crossing through a lock-up latch, a dense M8/M9 grid aligned to the
bumps, hold repair in both modes, and the closure ECO stage on the routed database.

| target | limit | measured | state |
|---|---|---|---|
| decision time at 4 lanes | 2,860 cycles (10,240/4 + 300) | 2,655 cycles (sign-off's `bench` group) | closed |
| lanes | 1, 2 or 4, nearest 50,000 placed cells | 4; 49,996 cells at synthesis, 58,312 at the end | closed |
| outline | die 219.33 x 138.58 um, fixed at RTL freeze | 30,395.8 um2, sign-off's goal passes | closed |
| utilization at the floorplan | 54% | 54.0% | closed |
| setup | 0 ps | `func` SS +6.6, TT +131.5, FF +200.2 ps; `shift` SS +1,362.0 ps | closed |
| hold, `func` and `shift` | 0 ps | SS +26.5, TT +18.7, FF +8.4 ps | closed |
| clock insertion, `clk` at SS | 350 ps | 336.4 ps mean, 374.1 ps max (an SRAM clock pin), skew 77.5 ps (`make clock-report`); TT 262.1 / 298.0; FF 224.7 / 259.6 | open (`clock_report`) |
| port registers against the mean | sign-off's limit | 24.0 ps port skew, clock skew 66.3 ps | closed |
| clock-pin slew at TT | 60 ps | 82.0 ps, 4 of 5,671 pins (lane leaves) | open |
| data slew at SS, capacitance | 320 ps, Liberty | 0 pins over, 0 | closed |
| routing, DRC, antennas, LVS | 0, pass | overflow 0, router 0 markers; sign-off's routing, DRC (deck sampled in windows) and LVS groups pass | closed |
| static IR drop at SS | 3% a rail (18.9 mV) | VDD 2.24% (14.1 mV), VSS 2.51% (15.8 mV) at 68.6 mW | closed |
| SRAM power counted for the IR drop | 3 mW a 256x64, 5 mW a 256x128 | 3.35 and 5.36 mW each (`make sram-power`) | closed |
| Vt mix | SLVT at most 28%, RVT at least 35% | SLVT 5.5%, LVT 10.4%, RVT 84.1% of 58,312 cells | closed |
| idle power | at most 15% of full load at SS | 13.4% at SS, 9.8% at TT (`scripts/idle_power.py` on the clean run's database) | closed |
| leakage at TT | before and after recovery | standard cells 110.5 uW before, 97.6 uW after (4,161 cells to RVT); SRAMs 1,160.1 uW | reported |
| RTL coverage, mutants | 90%; 85% of 30, 70% of 20 in control | 100%; passed (sign-off's `coverage` and `mutants` groups) | closed |
| equivalence, gate-level simulation, crossings, structure | pass | pass | closed |
| scan | 16 chains within 10%, every chain shifts | 16 chains of 354 and 355 flops, 48 of 48 shifts at `clk_csr` -50, 0 and +50 ps | closed |
| four-state outputs after reset | none unknown | 9 of 9 known | closed |
| hand-off views | GDS, LEF, netlist, SPEF, SDC, Liberty | written by the clean run's `make handoff` (LEF with 203 west, 170 north, 33 east pins; Liberty late and early at SS, TT, FF; leakage 1,257.6 uW at TT); the model check against the block ran on the first run's database only ([runs/2026-12-23-handoff-1.rst](runs/2026-12-23-handoff-1.rst)) | open |
| `make signoff` run time | | 7,066 s (118 minutes) in one piece at `NUM_CORES=12`: 88 minutes to the sign-off verdict, then the hand-off views and the project checks (6 passed, `clock_report` failed); other runs shared the machine until 13:01 | measured |

What is open, and why:

- **Clock insertion and clock-pin slew.** With the SRAM group's nested gates gone, the lane root
  gate's branch sets the tree's depth: synthesis nests bank gates under it (962 registers behind
  one), its leaf nets on M6/M7 carry the slew misses, and the SRAM clock pins, hung on the tree
  after it is built, come out latest. A trial of the same change for the lane and power groups
  (branch `lane-gating-trial`, [runs/2026-12-23-cts-4.rst](runs/2026-12-23-cts-4.rst)) left no
  nested gate there, and the tree's estimate on M6/M7 at SS fell from 333.7 / 396.7 ps (mean / max)
  to 280.4 / 324.4 ps with skew 101.4 -> 58.9 ps; it has not been routed or reviewed.
- **Hand-off and the release.** The views and their model check ran on the first run's database;
  their figures for the clean run, and the integration notes' final figures, are the next step.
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
| `make signoff NUM_CORES=12` | `make final`, then `signoff run --record`, the hand-off views and the project checks; it ends on their verdicts |

`build/` holds every result. A stage is redone when the content of its inputs changes
(`flow/freshen.py`), so a kept build folder stays in step with the checkout.

CI runs `.ci/run`, which installs what the checks use and calls `make ci`. A trial of `.ci/run` in a
fresh clone with an empty HOME (commit a4500b2) took 721 s and ended `5 passed, 0 failed`, while a
flow run shared the machine.
