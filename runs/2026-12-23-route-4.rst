Clean run of the closure changes (commit 7e38df9)
=================================================

``make signoff NUM_CORES=12 SIGNOFF_JOBS=10`` ran in a fresh clone of commit
7e38df9 with an empty build folder. It differs from the rebuild ``r13``
(`record <2026-12-23-route-3.rst>`__) only in the outline, now given as coordinates, and
in sign-off's synthesized netlist following the judged results. The wider core
(0.3 um) gave a different placement, and global route came out at -7.2 ps
after repair where ``r13`` had -39.6 ps.

The whole ``make signoff`` took 7,066 s in one piece, 88 minutes of it to the
sign-off verdict (12:20 to 13:48), with other runs on the machine until 13:01.
Its project checks ended 6 passed and 1 failed (``clock_report``). Some of the
checks below were also run beside it on the same database, each named with its
command.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - elapsed (s)
     - result
   * - synthesis
     - 124
     - 49,996 cells by sign-off's count
   * - floorplan and placement
     - 477
     - die 219.33 x 138.58 um as frozen
   * - clock tree
     - 372
     -
   * - global route
     - 1,469
     - overflow 0, setup -7.2 ps after repair (3 endpoints)
   * - detailed route
     - 997
     - 0 markers
   * - closure ECO
     - 730
     - 34 cells changed, 518 nets routed again, 0 markers
   * - final
     - 484
     - leakage recovery moved 4,161 cells to RVT

.. code-block:: text

   [INFO FLW-0970] before the ECO, func: slow setup 6.4 ps, hold 26.7 ps; fast setup 199.8 ps, hold -0.3 ps; setup TNS 0.0 ps, slew 0, capacitance 0
   [INFO FLW-0970] after the ECO, func: slow setup 6.4 ps, hold 26.7 ps; fast setup 199.8 ps, hold 8.5 ps; setup TNS 0.0 ps, slew 0, capacitance 0
   [INFO FLW-0961] before recovery: setup WNS 6.4 ps, TNS 0.0 ps, hold WNS 7.3 ps, slew 0, capacitance 0
   [INFO FLW-0964] leakage recovery moved 4161 cells to RVT
   [INFO FLW-0965] after recovery: setup WNS 6.6 ps, TNS 0.0 ps, hold WNS 8.4 ps, slew 0, capacitance 0

Sign-off
--------

Every group ran. The verdict was SIGNOFF FAIL, and the only failures of the
slack group were two pending rows (setup at SS, hold at FF) under which
nothing failed any more. They were written from ``r13`` before this run
ended, and were removed in commit 7316118. Sign-off was then run again on the
same database with the new rows (``build/signoff_pending`` in the clone).

.. list-table::
   :header-rows: 1

   * - figure
     - ``r13``
     - this run
   * - setup, func SS / TT / FF (ps)
     - -24.3 / +128.1 / +192.4
     - +6.6 / +131.5 / +200.2
   * - hold, func and shift, SS / TT / FF (ps)
     - +14.5 / +3.7 / -2.3
     - +26.5 / +18.7 / +8.4
   * - setup, shift SS (ps)
     - +1,395.1
     - +1,362.0
   * - data slew, capacitance
     - 0, 0
     - 0, 0
   * - clock-pin slew at TT
     - 119.7 ps, 8 of 5,671 pins
     - 82.0 ps, 4 of 5,671 pins (open)
   * - clock skew / port skew (ps)
     - 129.0 / 28.0
     - 66.3 / 24.0
   * - IR drop VDD / VSS at SS
     - 2.55% / 2.31%
     - 2.24% (14.1 mV) / 2.51% (15.8 mV)
   * - power at SS (mW)
     - 69.3
     - 68.6, 38.2 of it in the SRAMs
   * - die area (um2)
     - 30,309
     - 30,395.8 (goal passes)
   * - equivalence, gate-level simulation
     - not judged
     - pass, 6 of 6 and 20 of 20
   * - routing, DRC, LVS, grid, crossings, structure
     - pass
     - pass
   * - cells at the end
     - 59,008
     - 58,312

Project checks
--------------

.. code-block:: text

   make clock-report CHECKS=build/checks_lead
   clock_report: clk     at SS,  5395 sinks, insertion delay mean 336.4 ps, max 374.1 ps at g_snap[0].u_sram.u_macro/clk, skew 77.5 ps
   clock_report: FAIL clk insertion delay 374.1 ps at SS against at most 350 ps
   clock_report: clk     at TT,  5395 sinks, insertion delay mean 262.1 ps, max 298.0 ps at g_snap[0].u_sram.u_macro/clk, skew 71.2 ps
   clock_report: clk     at FF,  5395 sinks, insertion delay mean 224.7 ps, max 259.6 ps at g_snap[0].u_sram.u_macro/clk, skew 68.3 ps
   clock_report: clk_csr at SS,   284 sinks, insertion delay mean 343.2 ps, max 350.3 ps at u_regfile.read_data[6]$_DFF_P_/CLK, skew 11.0 ps

   make vt-mix
   58312 cells: SLVT 3199 (5.5%), LVT 6085 (10.4%), RVT 49028 (84.1%)

   make sram-power
   macros counted 38.170 mW by sign-off
   sram_power: PASS 9 SRAMs at or above 3 mW (256x64) and 5 mW (256x128)

   make leakage CHECKS=build/checks_lead
   leakage at TT: 1270.64 uW in all, 110.54 uW in standard cells, 1160.10 uW in the SRAMs   (6_1_fill.odb)
   leakage at TT: 1257.66 uW in all, 97.56 uW in standard cells, 1160.10 uW in the SRAMs    (6_final.odb)

Each 256x64 counts 3.35 mW and each 256x128 5.36 mW in sign-off's power.
The project checks of ``make signoff`` and one run beside them on the same
database gave:

.. code-block:: text

   scan_shift: 48 of 48 chain shifts end to end (16 chains at clk_csr -50, +0, +50 ps), 5670 flops, lengths 354 to 355
   four_state: 9 of 9 control outputs known after rst_n for 16 clk and rst_csr_n for 4 clk_csr cycles
   python3 scripts/idle_power.py --folder build/checks_lead/idle_power
   idle_power: idle standard-cell power is 13.4% of full load at SS (9.8% at TT), against at most 15%

Sign-off run again with the new pending rows on the same database
(``build/signoff_pending``):

.. code-block:: text

   OPEN  clocks       14 of 16 items passed, 398 s
           fail slew/func/TT: 81.966 ps (at most 60), g_lane[0].u_lane.stage5_imag[33]$_DFF_P_/CLK; 4 of 5671 pins over
   SIGNOFF OPEN cloister_srp (not signed off): 27 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

What is open
------------

Clock insertion at SS (374.1 ps at an SRAM clock pin, 336.4 ps mean) and four
clock pins over 60 ps at TT remain. The lane root gate's branch, with the bank
gates that synthesis nests under it, sets the tree's depth, and the SRAM clock
pins hung on the tree after it was built come out latest. A trial without
those nested gates is recorded in `its record <2026-12-23-cts-4.rst>`__.
