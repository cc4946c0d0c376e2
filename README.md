# Cloister-SRP

Cloister-SRP is the interference predictor of one radio of our Wi-Fi access point. On a multi-AP
trigger from the MAC it projects four candidate two-stream precoders onto the channels of our own
station and up to four neighbouring stations, finds for each candidate the highest transmit power
that keeps every named neighbour under its limit and meets our SINR target, and returns one
candidate with its power code. It is a flat hard macro in ASAP7 at 1.125 GHz (889 ps) with nine
SRAMs and four projection lanes, placed three times on the chip. Release 2.0, in work, adds a
1.25 GHz (800 ps) grade that signs off on the same layout.

![placement by unit](runs/units-2.0.png)

The picture is the placement by unit of the 2.0 sources, from the `make signoff` run of 5f9a04c; its clock
tree, with the root and bank gates under the two clock pins, is in
[runs/clock-tree-2.0.png](runs/clock-tree-2.0.png), and its GDS in
[runs/layout-2.0.png](runs/layout-2.0.png). Release 1.2's placement and clock tree are in
[runs/units-1.2.png](runs/units-1.2.png) and [runs/clock-tree-1.2.png](runs/clock-tree-1.2.png), and
the GDS picture of release 1.1 is [runs/layout.png](runs/layout.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), chip integration is in
[doc/integration.rst](doc/integration.rst), the review table is in
[doc/design_review.rst](doc/design_review.rst), and the figures of the earlier releases are in
[doc/release_history.rst](doc/release_history.rst). Runs and their records are in
[runs/](runs/index.rst).

## Releases

| release | what it is | commit of its figures | state |
|---|---|---|---|
| 1.0 | the block as first handed to the chip | clean run of 3cae1d9, reproduced by the clean runs of fdb0b72 and c608834 with the same figures | signed off |
| 1.1 | 1.0 with the feasible mask in `res_data[21:18]` and `LAST`, and `ID` version 0x02, made as a functional ECO on the routed 1.0 database | clean run of c608834, with the same figures as the clean run of fdb0b72 | signed off |
| 1.2 | a re-implementation of 1.1 for idle power, with 1.1's function, interface, pins, outline and mean clock arrivals | clean run of b9ecf66 ([runs/2026-12-24-clean-run-1.2.rst](runs/2026-12-24-clean-run-1.2.rst)); release commit 31fc75a | signed off |
| 2.0 | the 1.25 GHz speed grade of 1.2, one database signed off at 1.25 GHz (`signoff/cloister_srp_1250.toml`) and at 1.125 GHz (`signoff/cloister_srp.toml`) | none released; `make signoff` of 5f9a04c on the routed stages of the clean run of 195c568 ([runs/2026-12-26-signoff-scan-port.rst](runs/2026-12-26-signoff-scan-port.rst)) | in work: both grades sign off, the views and the arc comparison against 1.2 pass, and the 13 project checks pass; no clean run of 5f9a04c |

The repository holds no release tag, so each release is named by its commit. The figures of
1.1 and 1.0, and the way to rebuild them from commit b4c6289, are in
[doc/release_history.rst](doc/release_history.rst).

Release 1.2 is rebuilt from its release commit 31fc75a with `make signoff NUM_CORES=12`. Beside
the current locked limits such a rebuild fails the lock group, and only that group, on one file:
the limits of the 1.25 GHz grade, `signoff/cloister_srp_1250.limits.toml`, which that commit does
not carry.

### Release 2.0 in work

Release 2.0 is the 1.25 GHz grade. It is not released. The RTL cuts the paths whose logic alone
did not fit 800 ps at SS in LVT
([runs/2026-12-25-measure-1.2-at-800.rst](runs/2026-12-25-measure-1.2-at-800.rst)). Each lane
accumulator stays a one-cycle 32-bit saturating add, ten cycles after the SRAM address. The scan
chains follow the clock branches, and the clock tree stage aims every branch at SS and FF together.
The `rst_csr_n` port opens the `clk_csr` root gate, so `csr_bvalid` and `csr_rvalid` fall at K from
any start state, as `make reset-start` checks from 64 random start states.

`make signoff` of 85c5184 exited with status 2, because the arc comparison against 1.2's models
failed on 48 arcs of `scan_in[4]` and `scan_in[6]`
([runs/2026-12-25-clean-run-2.0.rst](runs/2026-12-25-clean-run-2.0.rst)). The chain that starts on
`clk_csr` had moved from scan port 4 to port 6, so those two inputs were timed on each other's
clock. Since 195c568 the crossing chain keeps scan port 4, as in 1.2.

* A clean `make signoff NUM_CORES=12 SIGNOFF_JOBS=10` of 195c568 ran in a fresh clone with an empty
  build folder, in 13,613 s. The arc comparison, the views and the 13 project checks passed. It
  still exited with status 2: sign-off's electrical group failed at both grades, with 34 pins over
  the 320 ps slew limit, worst 389 ps, 33 of them on one `scan_en` branch whose loads lie about
  40 um from its driver.
* Since 5f9a04c the closure ECO buffers every net with a pin whose extracted slew exceeds 300 ps.
* `make signoff NUM_CORES=12 SIGNOFF_JOBS=10` of 5f9a04c then exited with status 0 in 8,842 s: SIGNOFF PASS at both grades, and every view and project check passed
  ([runs/2026-12-26-signoff-scan-port.rst](runs/2026-12-26-signoff-scan-port.rst)). Its build folder held a copy of that clean run's stages through routing, which make
  kept because their inputs were unchanged, and it ran the ECO and every later step again.

Every figure below is from that run unless it names another. No clean run of 5f9a04c from an
empty folder was made. CI (`.ci/run` in a fresh clone of 195c568 with an empty HOME, at low
priority beside the clean run) passed in 1,140 s, 5 of 5 steps. `signoff run --release` was not
run.

| target | figure | state |
|---|---|---|
| sign-off at 1.125 GHz (`signoff/cloister_srp.toml`) | SIGNOFF PASS, 29 passed | closed on this run |
| sign-off at 1.25 GHz (`signoff/cloister_srp_1250.toml`) | SIGNOFF PASS, 29 passed; port skew 25.1 ps against 40 ps at SS (`g_snap[0].u_sram.wd_in[41]`) | closed on this run |
| setup at 1.25 GHz, SS / TT / FF | +11.0 / +114.7 / +157.2 ps, TNS 0 (shift +1,471.0 ps at SS) | closed on this run |
| setup at 1.125 GHz, SS / TT / FF | +100.0 / +203.7 / +246.2 ps | closed on this run |
| hold, both modes, SS / TT / FF | +13.2 / +13.6 / +7.7 ps | closed on this run |
| data slew, limit 320 ps | 0 pins over at any corner (worst `place5801/A` 315.2 ps at SS); 12 ECO buffers on 7 nets | closed on this run |
| accumulator | a one-cycle 32-bit saturating add in each lane; the lane unit bench checks that each sum follows its last energy term by one cycle | closed |
| AXI4-Lite responses in `rst_csr_n` from any start state | `csr_bvalid` and `csr_rvalid` 0 from the cycle after K in 192 of 192 runs of `make reset-start`; the gating bench requires the `clk_csr` gate to pass K | closed |
| idle standard-cell power at SS at 1.125 GHz, at most 1.779 mW | 1.6279 mW (1.2: 1.4034); 0.4908 mW at TT; 6.0% of full load at SS | closed on this run |
| idle and full-load power at 1.25 GHz, SS / TT | idle 1.6581 / 0.5234 mW, full load 30.1880 / 35.2995 mW (5.5% at SS) | closed on this run |
| registers clocked in idle | 48, all in the wake set (`make idle-census`) | closed on this run |
| decision time, at most 2,860 cycles at four lanes | 2,673 cycles (1.2: 2,655) | closed |
| Vt mix, SLVT at most 28%, RVT at least 35% | SLVT 11.8%, LVT 12.9%, RVT 75.3% of 54,385 cells | closed on this run |
| IR drop with the scaled SRAM power | VDD 2.32%, VSS 2.34% at 1.25 GHz; 2.09%, 2.10% at 1.125 GHz | closed on this run |
| clocks, SS | `clk` insertion mean 278.3, max 303.8, skew 59.5 ps; `clk_csr` 295.2 / 307.8 / 15.9 ps; mean arrival 270.6 and 288.8 ps (1.1: 270.2 and 287.8) | closed on this run |
| shift hold buffers | 4,373 at the tree stage in the clean run of 85c5184 (1.2: 5,121); most of the rest serve functional hold ([runs/2026-12-25-scan-order.rst](runs/2026-12-25-scan-order.rst)); not counted on this run | reported |
| scan ports | the crossing chain on `scan_in[4]` and `scan_out[4]` as in 1.2 (`make check-floorplan`, in CI); 48 of 48 chain shifts in the project's scan simulation | closed on this run |
| views (`make views`) | hand-off with an SDC for each grade; model check passes at SS, TT and FF at 800 and 889 ps; LEF equal to 1.1's | closed on this run |
| arcs against 1.2's models (`make arc-compare`) | PASS: 0 missing or new; 2,144 arc edges worse by over 10 ps, listed (largest `scan_out[11]` clock to output, +240.3 ps at SS, as chains end away from their pins; `rst_csr_n` setup +150.8 ps at SS, from the `clk_csr` gate mend) | closed on this run; the worse arcs are for the integration notes |
| project checks at both grades (`make project-checks`) | 13 of 13 pass: scan shift (48 of 48 shifts), four-state (9 of 9), clock report at both grades, Vt mix, idle power at both grades, idle census, output slew at both grades (worst `scan_out[6]` 231.2 ps against 320 ps), leakage, SRAM power at both grades | closed on this run |
| TT leakage in standard cells, before and after recovery | 140.98 and 116.16 uW (1.2: 86.34 and 74.10 uW) | reported |
| `--release` on both configurations, the 2.0 arc table and integration notes, a release commit | not run | open |

The arc comparison no longer fails, but 2,144 arc edges are worse than 1.2's by more than 10 ps,
and a chip that timed against 1.2's models must time them again. The scan outputs are the largest,
because chains end where their cut falls and not near their pins. The `rst_csr_n` setup arc grows
by 150.8 ps at SS (-12.6 to 138.2 ps), because the port now enables `u_csr_gate`, whose clock
arrives at the clock entry. The port still meets its budget at both grades. Port skew at 1.25 GHz
is 25.1 ps here and was 40.2 ps in the first implementation
([runs/2026-12-25-flow-2.0.rst](runs/2026-12-25-flow-2.0.rst)), with no flow setting made for it,
so nothing in the flow holds it below 40 ps. Idle power at SS is higher than 1.2's, with SLVT at
11.8% of cells; the cause of the higher SLVT share against the first implementation (8.7%) was not
looked for. The closure ECO put 12 buffers on 7 nets of this layout for slew
([runs/2026-12-26-signoff-scan-port.rst](runs/2026-12-26-signoff-scan-port.rst)). The choice for `u_read_gate`, which a port enables and which stands at the clock entry, is
kept from 1.2: in the 1.2 database its clock arrives 64.7 ps after the edge and its registers' at
272.4 ps, through 8 delay buffers below it that together draw 29.4 uW at SS at 1.125 GHz when
clocked. Standing below them would move its clock about 150 ps later and take about that much off
the `csr_arvalid` setup arc, for about 0.028 mW more idle power at SS (estimates from that
database, not a run).

### Release 1.2 figures

Release 1.2 is commit 31fc75a, which adds [runs/2026-12-24-release-1.2.rst](runs/2026-12-24-release-1.2.rst),
which records `signoff run --release` on the database of the clean run of b9ecf66. It cuts idle
power as a drop-in for 1.1. Only a wake set of 49 bits in the RTL (the census finds 48 registers clocked in idle in the final
netlist; port handshakes, the registered resets,
the root-gate enables, the ingress loaded state and the register file's error and loaded bits) stays
on the free-running clocks. A control root gate on `clk` and a register-file root gate on `clk_csr`
take everything else that 1.1 clocked freely, and four bank gates pass only their handshake edges and
reset edges ([doc/spec.rst](doc/spec.rst)). 1.1's idle power was split first
([runs/2026-12-24-idle-split-1.1.rst](runs/2026-12-24-idle-split-1.1.rst)): 805 free-running `clk`
registers, 669 of them records, with their branch, made 2.44 of its 3.56 mW at SS. All gates stand
under the clock entry two buffers from the port, the tree builder's balancing buffers go below the
gates, and rounds of buffers below the gates bring each clock's mean arrival to 1.1's
(`flow/post_cts.tcl`). The pins are placed from 1.1's start (`flow/pins.tcl`).

One clean `make signoff NUM_CORES=12 SIGNOFF_JOBS=10` of b9ecf66, in a fresh clone beside the locked
limits with an empty build folder, ran in one piece in 9,675 s (161 minutes; the machine was shared
for part of it) with exit status 0: SIGNOFF PASS with 29 checks passed, the hand-off views written,
the model check passed at SS, TT and FF, the LEF equal to 1.1's, and all 9 project checks passed
([runs/2026-12-24-clean-run-1.2.rst](runs/2026-12-24-clean-run-1.2.rst)). `runs/signoff.csv` at
31fc75a holds its sign-off figures; on the main line it now holds those of the `make signoff` run of 5f9a04c. `signoff run --release` then passed on that database from a checkout of
34a8285, which adds only records and documents (30 passed, 730 s;
[runs/2026-12-24-release-1.2.rst](runs/2026-12-24-release-1.2.rst), with the idle split of the
released database beside 1.1's). CI (`.ci/run` in a fresh clone of b9ecf66 with an empty HOME, at the lowest
priority beside the clean run) passed in 1,124 s, 5 of 5 steps.

| target | limit | 1.2, clean run of b9ecf66 | 1.1, clean run of c608834 | state |
|---|---|---|---|---|
| idle standard-cell power at SS | at most half of 1.1's (1.779 mW) | 1.403 mW, 39.4% of 1.1's | 3.559 mW | closed |
| idle standard-cell power at TT | | 0.689 mW, 21.5% of 1.1's | 3.196 mW | measured |
| full-load standard-cell power at SS | no higher than 1.1's | 27.143 mW (TT 32.312) | 27.316 mW (TT 32.534) | closed |
| idle power against full load | at most 15% at SS | 5.2% at SS, 2.1% at TT | 13.0%, 9.8% | closed |
| registers clocked in idle | the wake set | 48, all in the wake set (`make idle-census`) | 1,057 | closed |
| pins and outline against 1.1 | `[frozen]`: ports, pins, pin order, outline | 0 changes in each; LEF outline and 408 pins equal to 1.1's (`make lef-compare`) | | closed |
| mean clock arrival (sign-off) | within 10 ps of 1.1's at SS / TT / FF | `clk` 270.8 / 209.1 / 177.6 ps, `clk_csr` 292.3 / 216.6 / 175.7 ps | `clk` 270.2 / 209.9 / 179.6, `clk_csr` 287.8 / 216.4 / 175.9 | closed |
| clock insertion, `clk` (`make clock-report`) | 350 ps | SS mean 279.0, max 318.7, skew 79.9 ps; TT 215.0 / 249.8 / 63.0; FF 182.2 / 215.2 / 55.0 | SS 277.5 / 317.6 / 57.1; TT 215.3 / 255.8 / 56.3; FF 183.9 / 224.8 / 58.8 | closed |
| clock insertion, `clk_csr` | 350 ps | SS 299.1 / 302.0 / 5.6; TT 221.2 / 224.6 / 5.2; FF 179.1 / 183.0 / 5.8 ps | SS 291.9 / 304.1 / 15.5; TT 219.4 / 228.4 / 12.2; FF 178.2 / 185.6 / 10.4 | closed |
| port registers against the mean | 44.45 ps | port skew 38.2 ps, clock skew 72.1 ps | 28.3, 54.3 ps | closed |
| clock-pin slew at TT | 60 ps | 35.4 ps, 0 of 5,680 pins over | 36.3 ps | closed |
| setup, TNS | 0 ps | `func` SS +10.1, TT +174.3, FF +226.9 ps; `shift` SS +1,472.3, TT +1,639.0, FF +1,726.2 ps; TNS 0 | `func` +10.4 / +158.7 / +226.5; `shift` +1,389.8 / +1,588.4 / +1,694.6 | closed |
| hold, `func` and `shift` | 0 ps | SS +29.1, TT +18.5, FF +8.4 ps | +23.2 / +15.6 / +8.4 | closed |
| data slew at SS, capacitance | 320 ps, Liberty | 0 over at every corner; worst output `snap_tready` 208.6 ps, margin 111.4 ps (`make output-slew`) | 0 over (worst 310.5 ps, an internal pin) | closed |
| static IR drop at SS | 3% a rail (18.9 mV) | VDD 2.30% (14.5 mV), VSS 2.07% (13.1 mV) at 65.83 mW | 2.09%, 2.12% at 65.97 mW | closed |
| Vt mix | SLVT at most 28%, RVT at least 35% | SLVT 4.1%, LVT 10.5%, RVT 85.4% of 56,107 cells | 4.3 / 10.9 / 84.8% of 55,441 | closed |
| leakage at TT, standard cells | recovered after closure | 86.34 uW before recovery, 74.10 uW after (4,186 cells to RVT); SRAMs 1,160.10 uW | 71.17 uW after | reported |
| decision time at 4 lanes | 2,860 cycles | 2,655 cycles | 2,655 | closed |
| placed cells | nearest 50,000 | 56,107 (49,882 at synthesis) | 55,441 | closed |
| RTL coverage, mutants | 90%; 85% of 30, 70% of 20 in control | 100% lines and branches; 100% and 90.0% | 100%; 100% and 90.0% | closed |
| equivalence, gate-level simulation, crossings, structure, routing, DRC, LVS | pass | pass (6 of 6, 22 of 22; DRC 0 in sign-off's windows, and 0 in 12 draws covering 185 of 308 windows; the flow's deck, run by us on all 308, marks only rules that sign-off passed in a drawn window) | pass | closed |
| scan | 16 chains within 10%, every chain shifts | 16 chains of 354 or 355 flops, 48 of 48 shifts | 354 to 362, 48 of 48 | closed |
| four-state outputs after reset | none unknown | 9 of 9 known | 9 of 9 | closed |
| hand-off views and model check | every view, model within 5 ps | all written; model check passes at SS, TT and FF (worst 0.01 ps optimistic) | passed | closed |
| port arcs against 1.1's models | worse by over 10 ps named | 2,328 of 8,004 arc edges, named by port in [doc/arc_changes_1_2.rst](doc/arc_changes_1_2.rst); worst `csr_arvalid` setup +177.6 ps at SS | | named |
| `make signoff` run time | | 9,675 s in one piece, 103 minutes to the verdict | 8,979 s | measured |

## What was not checked, and known weaknesses

- In the 2.0 sources the `rst_csr_n` port enables `u_csr_gate` at the clock entry, so the port's
  setup arc is 150.8 ps larger at SS than 1.2's (138.2 ps against -12.6 ps), within its budget at both
  grades. Clocking the two response flags from the free-running `clk_csr` would have kept the arc
  and added two registers to the wake set; it was not built.
- The closure ECO's slew pass lists standard-cell pins over a fixed 300 ps, the kit's 320 ps limit
  less 20 ps. It leaves the SRAM inputs, whose Liberty limit is 227 ps, to `repair_design`, which
  finds a net on the extracted wires but sizes its repair on estimated ones and so can leave a miss.
  Sign-off found no pin over its limit on the run of 5f9a04c.
- The run of 5f9a04c kept the clean run of 195c568's stages through routing; no clean run of
  5f9a04c from an empty build folder was made.
- `make reset-start` builds the block with `LANES` at 4 only, and its start states are those of 64
  Verilator seeds. On the RTL of df6760b, 12 of the 64 seeds reach the failing state.
- Mutant survivor 96 of the default draw on the 2.0 sources (`round == CodeRound` held at 1 in the
  load of `u_power.final_code`) is answered by reading the power unit, not by a run: the loads that
  it adds are overwritten or repeat the same value before the code is read
  ([runs/2026-12-25-clean-run-2.0.rst](runs/2026-12-25-clean-run-2.0.rst)). Sign-off did not prove
  it equivalent.
- 1.2 moves 2,328 of the models' 8,004 port arc edges by more than 10 ps against 1.1's (largest
  `csr_arvalid` input setup, +177.6 ps at SS, since a read acceptance now also enables
  `u_read_gate`, which gets its clock about 230 ps before the registers). All stay within the port
  budgets, and the integration notes name them, but a chip that timed against 1.1's arcs must time
  them again.
- The free-running branches keep the tree builder's chain of three BUFx24 at the `clk` entry, and the
  arrival rounds put their buffers at the head of each branch, so the free-running branch has one
  more BUFx12f on `clk` and six on `clk_csr`, all near the pins and all switching in idle. At the
  tree stage the free-running `clk` branch drew 0.297 mW and the `clk_csr` tree 0.129 mW of the
  1.474 mW idle power at SS. Small buffers near the branch's own sinks, as the plan asks, were not
  tried.
- The arrival rounds aim at 1.1's sign-off arrivals through offsets from the flow's estimate to
  sign-off (6.0 and 2.5 ps at SS) that were measured on the first 1.2 database. On the clean run
  they held within 1.2 ps ([runs/2026-12-24-clock-skew-1.2.rst](runs/2026-12-24-clock-skew-1.2.rst)).
- `clk` skew grew to 79.9 ps at SS (1.1: 57.1 ps) and port skew to 38.2 ps against the 44.45 ps
  limit (1.1: 28.3 ps). `make clock-groups` on the clean run's database places the growth at the
  early end: the snapshot data capture branch (71 port registers below `u_snap_data_gate`) arrives
  from 238.8 ps, 21.7 ps earlier than in 1.1, while the latest sinks (an SRAM clock pin, 318.7 ps)
  are as late as 1.1's. The skew is already there at the tree stage. The flow's steps after the tree
  builder keep each branch head's arrival and add the same buffer at every head, so nothing balances
  the small gated branches against the large ones ([runs/2026-12-24-clock-skew-1.2.rst](runs/2026-12-24-clock-skew-1.2.rst)).
  A what-if on the clean run's tree-stage database (`make branch-aim`) aimed each branch's mean at
  the clock's with 2 arrival buffers out and 7 in: the port register farthest from the mean went from
  36.7 to 17.7 ps at SS in the tree-stage estimate, the skew over all sinks from 70.1 to 47.1 ps at
  SS but from 45.6 to 51.0 ps at FF, as it decides at SS alone
  ([runs/2026-12-24-branch-aim-trial.rst](runs/2026-12-24-branch-aim-trial.rst)). For release 2.0
  the clock tree stage aims every branch at SS and FF together, and the what-if target is gone
  ([runs/2026-12-25-branch-aim.rst](runs/2026-12-25-branch-aim.rst)).
- In 1.2 synthesis infers three bank gates below `u_control_gate` (the record store bank and two
  tone counters), as 1.1 has below the ingress gates. The gate-nesting assertion in `flow/synth.tcl`
  guards only the lane and power gates.
- In 1.2 the read data register resets with `rst_csr_n`, so `csr_rdata` reads 0 after that reset
  while `csr_rvalid` is low, where 1.1 kept the last word. The interface gives `csr_rdata` only from the
  cycle after the read is taken until its handshake, and the locked bench passes.
- The SRAMs have typical Liberty only, so SRAM paths and SRAM power at SS and FF are estimates, and
  so are the models' SRAM leakage and the insertion at SRAM clock pins.
- The kit has no LVS deck: sign-off traces metal and vias to the cells' pins and extracts no device.
  Its DRC deck runs on 62 of the die's 308 windows a run. The draw favours windows with standard
  cells, and the windows never drawn are mostly SRAM or at the die's corners and edges. On 1.2,
  twelve draws covered 185 windows, all with 0 markers, and the flow's deck (`scripts/drc_clip.py`)
  on all 308 windows found 55,883 markers of the same 19 rules as on 1.1, each also marked in
  windows that sign-off drew and passed; 123 windows have had no sign-off DRC on 1.2
  ([runs/2026-12-24-drc-1.2.rst](runs/2026-12-24-drc-1.2.rst)). The flow's deck is our own check,
  not sign-off, and it cannot say which rules sign-off counts. The draws and the flow's deck on 1.0
  and 1.1 are in [doc/release_history.rst](doc/release_history.rst).
- Global routing left some clock runs below its lowest clock layer (M6) around the SRAMs in 1.0 and
  1.1. The cause: the router keeps on the clock layers only nets without a register pin, and it
  counts an SRAM's clock pin as one, so a leaf net that held an SRAM went down to M2 to M4. In 1.2
  each SRAM takes its clock from a trunk net through a buffer of its own (`flow/post_cts.tcl`), and
  the closure ECO of the clean run needed no clock leaf buffer (0 clock nets over 50 ps). The ECO's
  mend stays in the flow.
- The 1.0 hand-off as first delivered had models up to 17.9 ps optimistic in input hold
  (`cand_tdest[1]`, SS), which the old 30 ps model check let through. The writer now adds the
  block's measured difference to each port's checks, and the model check fails over 5 ps
  ([runs/2026-12-23-models-1.0.rst](runs/2026-12-23-models-1.0.rst)). The margins hold for the
  locked driver and load only.
- `scripts/ir_split.py` splits the worst drop by layer. On this run it agrees with sign-off within
  23.1% on VDD and 26.5% on VSS, against its own bound of 30%, so the VSS split has little margin
  ([runs/2026-12-23-handoff-3.rst](runs/2026-12-23-handoff-3.rst)).
- Sign-off's bench runs at four lanes only. One and two lanes pass its bench
  ([runs/2026-12-23-bench-lanes.rst](runs/2026-12-23-bench-lanes.rst)), outside any flow run.
- Mutant survivors of three draws of 1.0 are answered in
  [runs/2026-12-23-mutants-1.0.rst](runs/2026-12-23-mutants-1.0.rst): the gating ones by two extra
  benches that bind checkers to the root clock gates, which sign-off counts for coverage and mutants
  but not at a release, and the rest (SRAM pins while idle, unused reads, unreachable arms) by
  written reasons. The release bench alone scores 93.3% and 85.0% on the default draw, and the
  mutants of the default draw survive there.
- In 1.1 the ECO put one hold buffer on the shared `csr_araddr[5]` input net (for the `ID` bit 9 term), so
  every path from that pin is one buffer slower, and the four `res_data[21:18]` pins sit about
  75 um from the result unit, so those outputs run long nets. Timing passes with both.
- The 1.1 ECO's hold cells on the `LAST` terms are HB4xp67, which the 1.0 flow's dont-use list bars;
  the stage placed them by name. In 1.2 that functional ECO stage is gone, one dont-use list holds for
  every stage, and the scan lock-up delay uses BUFx2 in place of HB4xp67. The 1.1 stage's retry after
  a DRT-1231 stop of the router was never triggered, so that code was untested ([runs/2026-12-23-eco-1.1.rst](runs/2026-12-23-eco-1.1.rst)).

## Use

Tools: the machine's OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, Python 3 with pytest, and the `signoff` command, which is the project's
sign-off and is needed to judge any result.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests (with `tests/test_grades.py`, which holds the two grades' design files and configurations equal except in the grade), unit benches with `make reset-start`, `signoff --only lock,design,bench,mutants`, the flow through global placement with its constraint and floorplan checks, and `signoff --early` at both grades on the placed database |
| `make reset-start` | part of `make unit-test`: the whole RTL in Verilator from 64 random start states (every register, gate latch and SRAM word), each reset alone and both together at their minimum lengths, every handshake output checked from the cycle after k or K |
| `make place` | synthesis, floorplan, grid, scan swap, global placement, chain stitching and detailed placement |
| `make report-place` | placed timing at SS by clock |
| `make check-floorplan` | floorplan and scan targets on a placed database |
| `make final` | every stage to the final database and GDS: clock tree, routing, the closure ECO (`make eco`), leakage recovery and the final report |
| `make handoff` | GDS, abstract LEF, netlist and supply netlist, SPEF, SDC of each mode, scan chain file, and a Liberty model (late and early) at SS, TT and FF in `build/handoff` |
| `make model-check` | times the routed block and its Liberty model at each corner in the same context and fails where the model is optimistic by over 5 ps in any check |
| `make handoff-readback` | reads the LEF and the six Liberty models into OpenROAD under an empty top |
| `make project-checks` | scan shift, four-state simulation, clock insertion and skew, Vt mix, idle power, the idle census, output slew, leakage and SRAM power on the final database; the checks whose figure depends on the clock run at both grades, and `GRADE=1250` or `GRADE=1125` runs one check at one grade |
| `make idle-split` | idle and full-load standard-cell power by register group and clock-tree level at SS and TT |
| `make idle-census` | the registers clocked in the workload's idle window of the netlist simulation, against `scripts/wake_set.txt` (one of the project checks) |
| `make output-slew` | data slew and margin at every output port at SS (one of the project checks) |
| `make clock-groups` | a study of skew, not a check: each clock's sinks grouped by the clock gates above them at SS, TT and FF, with the earliest and latest clock paths |
| `make arc-compare` | every port arc of the hand-off models against release 1.2's in `models/reference_1_2`; arcs worse by over 10 ps are listed |
| `make arc-table` | the arcs that arc-compare lists, by port, as `doc/arc_changes_1_2.rst` (a generated file) |
| `make lef-compare` | the hand-off LEF against release 1.1's (`models/reference_1_1`): outline and every pin equal, anything else that differs listed |
| `make pictures` | placement by unit and the clock tree by gate, as PNG files |
| `make signoff NUM_CORES=12` | `make final`, `signoff run --record` at 1.25 GHz and at 1.125 GHz on the one database, then the hand-off views (an SDC for each grade), the model check at both grades, the arc and LEF comparisons and the project checks; it ends on every verdict |
| `scripts/grade_paths.tcl`, `scripts/grade_table.py` | a study, not a check: every endpoint's worst path by unit, pipeline stage and port group, with what-ifs for one cell flavour and for logic alone (commands in [runs/2026-12-25-measure-1.2-at-800.rst](runs/2026-12-25-measure-1.2-at-800.rst)) |

`build/` holds every result. A stage is redone when the content of its inputs changes
(`flow/freshen.py`), so a kept build folder stays in step with the checkout.

CI runs `.ci/run`, which installs what the checks use and calls `make ci`. In a fresh clone of the
release 1.2 records (31fc75a) with an empty HOME, alone on the machine, `.ci/run` took 1,059 s and
ended `5 passed, 0 failed`. In fresh clones with an empty HOME, `.ci/run` of d03f1aa took 1,050 s
and of 3ad2bee 1,182 s (beside other runs), both ending `5 passed, 0 failed`. The CI runs of fdb0b72
and c608834, which built 1.0 and 1.1, are in [doc/release_history.rst](doc/release_history.rst).
