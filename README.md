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

## Release 1.0

Release 1.0 is **signed off**: one clean `make signoff` of commit 3cae1d9, in a fresh clone with an
empty build folder at `NUM_CORES=12`, ended `SIGNOFF PASS` with 28 groups passed (the lock compared),
the hand-off views written, their model check passed and all 7 project checks passed
([runs/2026-12-23-route-6.rst](runs/2026-12-23-route-6.rst), sign-off figures in
[runs/signoff.csv](runs/signoff.csv)). No pending row is left. Every figure below comes from that
run. The commits after 3cae1d9 change the bench, a unit test and the documents only, so `make`
rebuilds the same databases from them. `signoff run --release` on that database from 4bf97cf also
ended `SIGNOFF PASS`, 29 passed with the record compared
([runs/2026-12-23-release-1.0.rst](runs/2026-12-23-release-1.0.rst)). Release 1.0 is commit 1735607, which carries these records.

| target | limit | measured (run of 3cae1d9) | state |
|---|---|---|---|
| decision time at 4 lanes | 2,860 cycles (10,240/4 + 300) | 2,655 cycles on the final netlist (gate-level `test=workload`) | closed |
| lanes | 1, 2 or 4, nearest 50,000 placed cells | 4; 49,876 cells at synthesis, 55,391 placed at the end | closed |
| outline | die 219.33 x 138.58 um, fixed at RTL freeze | 30,395.8 um2, sign-off's goal passes | closed |
| utilization | 54% at the floorplan | 54.0% at the floorplan, 58.0% at the end | closed |
| setup, TNS | 0 ps | `func` SS +10.4, TT +158.8, FF +226.6 ps; `shift` SS +1,390.2 ps; TNS 0 | closed |
| hold, `func` and `shift` | 0 ps | SS +23.0, TT +15.4, FF +8.3 ps | closed |
| clock insertion, `clk` at SS | 350 ps | 277.4 ps mean, 317.5 ps max, skew 57.1 ps (`make clock-report`); TT 215.3 / 255.7; FF 183.8 / 224.8 | closed |
| port registers against the mean | 44.45 ps | port skew 28.2 ps, clock skew 54.3 ps | closed |
| clock-pin slew at TT | 60 ps | 36.3 ps, 0 of 5,671 pins over | closed |
| data slew at SS, capacitance | 320 ps, Liberty | 0 pins over at every corner (worst 308.5 ps), 0 | closed |
| routing, DRC, LVS | 0, pass | overflow 0, 0 router markers; sign-off's routing, DRC (deck on 62 of 308 windows) and LVS groups pass | closed |
| static IR drop at SS | 3% a rail (18.9 mV) | VDD 2.09% (13.2 mV), VSS 2.12% (13.4 mV) at 65.96 mW | closed |
| SRAM power counted for the IR drop | 3 mW a 256x64, 5 mW a 256x128 | 3.35 and 5.36 mW each (`make sram-power`) | closed |
| Vt mix | SLVT at most 28%, RVT at least 35% | SLVT 4.3%, LVT 10.9%, RVT 84.8% of 55,391 cells (without fill, taps and decaps) | closed |
| idle power | at most 15% of full load at SS | 13.0% at SS, 9.8% at TT (`make idle-power`) | closed |
| leakage at TT | before and after recovery | standard cells 86.53 uW before, 71.25 uW after (4,253 cells to RVT); SRAMs 1,160.10 uW | reported |
| RTL coverage, mutants | 90%; 85% of 30, 70% of 20 in control | 100% lines and branches; 93.3%, control 85.0% | closed |
| equivalence, gate-level simulation, crossings, structure | pass | pass (6 of 6, 20 of 20) | closed |
| scan | 16 chains within 10%, every chain shifts | 16 chains of 354 and 355 flops, 48 of 48 shifts at `clk_csr` -50, 0 and +50 ps | closed |
| four-state outputs after reset | none unknown | 9 of 9 known | closed |
| hand-off views | GDS, LEF, netlists, SPEF, SDC, Liberty | all written; models within 5.0 ps of the block in clock-to-output and at most 17.9 ps optimistic in input hold (`make model-check`) | closed |
| `make signoff` run time | | 6,409 s in one piece, 72 minutes to the sign-off verdict | measured |

What was not checked, and known weaknesses:

- The SRAMs have typical Liberty only, so SRAM paths and SRAM power at SS and FF are estimates, and
  so are the models' SRAM leakage and the insertion at SRAM clock pins.
- The kit has no LVS deck: sign-off traces metal and vias to the cells' pins and extracts no device.
  Its DRC deck ran on 62 of the die's 308 windows.
- Global routing leaves some clock runs below its lowest clock layer (M6), around the SRAMs. The
  closure ECO buffers any register whose extracted clock slew exceeds 50 ps, which mended the two
  pins that failed in the run of 946af14 ([runs/2026-12-23-route-5.rst](runs/2026-12-23-route-5.rst));
  the cause in the router was not found.
- The timing models are optimistic in input hold by up to 17.9 ps at SS on stream control inputs
  (`cand_tdest[1]`), since the writer's checks are scalars; the chip must leave that margin.
- `scripts/ir_split.py` splits the worst drop by layer. On this run it agrees with sign-off within
  23.1% on VDD and 26.5% on VSS, against its own bound of 30%, so the VSS split has little margin
  ([runs/2026-12-23-handoff-3.rst](runs/2026-12-23-handoff-3.rst)).
- Sign-off's bench runs at four lanes only. One and two lanes pass its bench
  ([runs/2026-12-23-bench-lanes.rst](runs/2026-12-23-bench-lanes.rst)), outside any flow run.
- Sign-off's mutant list keeps a survivor that holds the lane gate open in idle, which no port can
  see; the sequencer unit bench in `make unit-test` kills it.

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
| `make model-check` | times the routed block and its Liberty model at each corner in the same context and fails where the model is optimistic by over 5 ps in any check |
| `make handoff-readback` | reads the LEF and the six Liberty models into OpenROAD under an empty top |
| `make project-checks` | scan shift, four-state simulation, clock insertion and skew, Vt mix, idle power, leakage and SRAM power on the final database |
| `make signoff NUM_CORES=12` | `make final`, then `signoff run --record`, the hand-off views, the model check and the project checks; it ends on their verdicts |

`build/` holds every result. A stage is redone when the content of its inputs changes
(`flow/freshen.py`), so a kept build folder stays in step with the checkout.

CI runs `.ci/run`, which installs what the checks use and calls `make ci`. A run of `.ci/run` in a
fresh clone of b29cd0e with an empty HOME took 883 s and ended `5 passed, 0 failed`, while the
project checks of the release run shared the machine.
