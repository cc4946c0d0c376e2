Rebuild with the closure changes (``r13``)
==========================================

This run built the closure changes from synthesis to GDS in a kept build folder
(variant ``r13``, ``NUM_CORES=8``): registered resets, ungated SRAM channels and
ingress data banks, one station-row copy a lane, balanced scan chains with one
crossing, the dense M8/M9 grid, clock routing on M6/M7, hold repair in both
modes and the closure ECO stage. ``flow/freshen.py`` found every stage current
against commit a4500b2, so the database is that commit's flow. It is not the
clean run that the project asks for. Sign-off ran on it with
``-D results=build/trial/pd/results/asap7/cloister_srp/r13`` and the project
checks with ``CHECK_DATABASE`` pointed at its final database.

The run showed one fault of the flow that decides the next run. The core was
still sized from ``CORE_UTILIZATION``, so the new synthesis (49,755 cells)
gave a die of 30,309 um2 against the frozen 30,396 um2, and sign-off's
``die_area_um2`` goal failed. The outline is now given as coordinates
(commit 7e38df9), and ``scripts/check_floorplan.py`` fails on this database.
Every other figure below is from this database.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed (s)
     - result
   * - synthesis
     - 127
     - 50,005 cells, 49,755 by sign-off's count
   * - floorplan and placement
     - 448
     - 59,008 cells at the end of the run
   * - clock tree
     - 258
     - 6,861 hold buffers (9,356 in the first full run), setup +10.1 ps with its 10 ps margin
   * - global route
     - 786
     - overflow 0, setup -39.6 ps after repair (366 endpoints before), lane stage 5 to 6
   * - detailed route
     - 1,348
     - 0 markers, antennas 0
   * - closure ECO
     - about 980
     - 130 cells changed, 1,460 nets routed again, 0 markers
   * - final (leakage recovery, report, GDS)
     - 437
     - recovery undone, see below

The ECO's own figures, from extracted parasitics at slow and fast:

.. code-block:: text

   [INFO FLW-0970] before the ECO, func: slow setup -43.5 ps, hold 29.1 ps; fast setup 192.6 ps, hold 7.7 ps; setup TNS -219.2 ps, slew 34, capacitance 0
   [INFO FLW-0970] after the ECO, func: slow setup -24.3 ps, hold 14.5 ps; fast setup 192.3 ps, hold -2.3 ps; setup TNS -72.7 ps, slew 0, capacitance 0
   [INFO FLW-0970] after the ECO, shift: slow setup 1395.1 ps, hold 14.5 ps; fast setup 1704.7 ps, hold -2.3 ps; setup TNS 0.0 ps, slew 0, capacitance 0

Repair before routing reached -21.5 ps and the reroute lost 2.8 ps. The hold
pass saw +9.3 ps before the reroute, and the rerouted nets left one SRAM
capture register's scan path into a lane SI pin at -2.3 ps at FF.

Leakage recovery started from that database. Each batch moved cells to RVT
without a new miss of its own, but the last check compared against the
database's own misses: hold at FF read -2.5 ps against -2.3 ps before, so the
guard undid every swap.

.. code-block:: text

   [INFO FLW-0961] before recovery: setup WNS -24.3 ps, TNS -72.7 ps, hold WNS -2.3 ps, slew 0, capacitance 0
   [INFO FLW-0962] threshold 30 ps: 1913 cells to RVT, 1800 put back; setup WNS -23.9 ps, TNS -71.2 ps, hold WNS -2.5 ps, slew 0, capacitance 0
   [WARNING FLW-0966] recovery left a violation that was not there before (setup WNS -23.9 ps, TNS -71.2 ps, hold WNS -2.5 ps, slew 0, capacitance 0), so every swap is undone
   [INFO FLW-0964] leakage recovery moved 0 cells to RVT

Sign-off
--------

``signoff run`` on the final database, every group (``build/trial/so_final1``).
The groups that failed there for reasons of the run, not the design, are
listed apart.

.. list-table::
   :header-rows: 1

   * - figure
     - first full run (749cd10)
     - this run
   * - setup, func SS / TT / FF (ps)
     - -4.9 / +82.2 / +113.6
     - -24.3 / +128.1 / +192.4
   * - hold, func SS / TT / FF (ps)
     - +1.9 / -6.6 / -9.9
     - +14.5 / +3.7 / -2.3
   * - setup, shift SS (ps)
     - +574.9
     - +1,395.1
   * - hold, shift SS / TT / FF (ps)
     - -16.7 / -20.4 / -23.0
     - +14.5 / +3.7 / -2.3
   * - data slew over 320 ps at SS
     - 29 pins, worst 375.4 ps
     - 0
   * - clock-pin slew at TT
     - 89.4 ps, 6 pins
     - 119.7 ps, 8 of 5,671 pins
   * - clock skew / port skew (ps)
     - 78.5 / 42.0
     - 129.0 / 28.0
   * - IR drop VDD / VSS at SS
     - 7.70% / 8.84% (old grid, rerun at the new limits)
     - 2.55% (16.0 mV) / 2.31% (14.5 mV)
   * - power at SS (mW)
     - 69.1 (old grid, rerun at the new limits)
     - 69.3, 38.2 of it in the SRAMs
   * - routing, DRC, LVS
     - pass
     - pass (0 markers)
   * - die area (um2)
     - 30,396
     - 30,309, under the goal
   * - cells at the end
     - 61,190
     - 59,008

Sign-off's ``equiv`` and the gate-level runs of the synthesized netlist failed
because ``[files] synth`` named the working checkout's own build folder, which
held the first run's netlist (old RTL). It now follows ``$results``. The
``record`` group compares with the first run's recorded figures and fails on
every figure that moved. Stale pending rows failed as well, and the rows were
rewritten from this table.

Project checks
--------------

.. code-block:: text

   scan_shift: 48 of 48 chain shifts end to end (16 chains at clk_csr -50, +0, +50 ps), 5670 flops, lengths 354 to 355
   four_state: PASS
   clock_report: clk     at SS,  5395 sinks, insertion delay mean 333.2 ps, max 423.8 ps at g_lane[2].u_lane.stage5_imag[133]$_DFF_P_/CLK, skew 135.9 ps
   clock_report: clk     at TT,  5395 sinks, insertion delay mean 261.3 ps, max 352.3 ps at g_lane[2].u_lane.stage5_imag[133]$_DFF_P_/CLK, skew 131.6 ps
   clock_report: clk     at FF,  5395 sinks, insertion delay mean 225.3 ps, max 319.9 ps at g_lane[2].u_lane.stage5_imag[133]$_DFF_P_/CLK, skew 133.6 ps
   59008 cells: SLVT 4482 (7.6%), LVT 9092 (15.4%), RVT 45434 (77.0%)
   idle_power: idle standard-cell power is 13.7% of full load at SS (9.8% at TT), against at most 15%
   leakage at TT: 1274.97 uW in all, 114.87 uW in standard cells, 1160.10 uW in the SRAMs
   sram_power: PASS 9 SRAMs at or above 3 mW (256x64) and 5 mW (256x128)

Each 256x64 counts 3.35 mW and each 256x128 5.35 mW (3.05 mW of its own and
the lock's 0.3 or 2.3 mW). Leakage is the same before and after recovery,
since recovery was undone.

``scripts/ir_split.py`` puts the worst VDD drop in M5 to M7 (4.5 mV) and the
M1 and M2 rails (4.3 mV), with 0.2 mV left above M7. On VSS its rebuilt
resistances missed sign-off's cell drops by 38% of the worst drop, over its
own bound of 30%, so it failed and its split is not trusted there.

Causes of what is open
----------------------

The SRAM branch no longer sets the depth. The lane root gate's branch does:
synthesis still nests bank gates under it (962 registers behind one for the
stage 4 copies, 306 for stage 6), and the latest registers are lane stage 5
registers at 423.8 ps. The same leaves carry the clock-pin slew misses, since
with clock routing on M6/M7 their wide leaf nets climb to those layers. Lane
stage 5 to stage 6 is the setup miss. Its launch and capture banks sit
behind different nested gates, and we take the 129 ps of clock skew to be the
larger part of the miss, which was not yet checked path by path. The next step is the one taken for the SRAM group: no register
below the lane root gate behind a second gate.

Not run on this database: the hand-off views and their model check.
