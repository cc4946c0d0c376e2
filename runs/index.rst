Runs
====

One row per run that reached a stage worth recording. Timing is at SS
(0.63 V, 100 C) in ``func`` with 5% derates and 27 ps of setup uncertainty;
placed figures use estimated wires and ideal clocks. Hold is judged only once
the clock tree exists. Records of the runs that decided something are beside
this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS clk / clk_csr (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - std-cell area (um2)
   * - synthesis, LANES=2 (`lanes <2026-12-22-lanes.rst>`_)
     - RTL of 19:51, before f24448b
     - placement
     - +61.2 / -26.9
     - 0 / -114
     - not run
     - 0 (estimate)
     - not run
     - 4,784
   * - ``lanes4`` (`record <2026-12-22-place-lanes4.rst>`__)
     - RTL of 19:51, before f24448b
     - placement
     - +29.9 / -30.4
     - 0 / -124
     - not run
     - 0 (estimate)
     - not run
     - 7,014
   * - ``base``, placement 2
     - 17eb2b1
     - placement
     - -58.5 / +124.5
     - -173.9 / 0
     - not run
     - not run
     - not run
     - 6,982
   * - ``base``, placement 3
     - 9f790ac
     - placement
     - +22.6 / +172.4
     - 0 / 0
     - not run
     - not run
     - not run
     - 7,027
   * - ``base``, placement 4 (`record <2026-12-22-early-sdc.rst>`__)
     - 9f790ac, constraints 754e452
     - placement
     - +27.6 / +210.8
     - 0 / 0
     - not run
     - not run
     - not run
     - 7,031
   * - ``base``, tree 2 (`record <2026-12-22-cts-1.rst>`__)
     - 9f790ac, flow a4ceabe
     - clock tree
     - +8.7 (both clocks)
     - 0
     - +4.6 at FF
     - not run
     - not run
     - 8,030
   * - ``base``, global route 2
     - 9f790ac, flow a4ceabe
     - global route
     - -2.8 (both clocks)
     - -13.8 (9 endpoints)
     - +13.0 at FF
     - 0
     - not run
     - 8,119
   * - ``base``, detailed route
     - 9f790ac, flow a4ceabe
     - detailed route, double-width trunks
     - not measured
     - not measured
     - not measured
     - 0
     - 317 markers after iteration 16, stopped
     - 8,119
   * - ``ndr1`` (`record <2026-12-22-route-1.rst>`__), trunks at default width
     - 9f790ac, flow a4ceabe with ``flow/route_trunks.tcl``
     - detailed route, last iterations running at the stop
     - not measured
     - not measured
     - not measured
     - 0
     - 2 (M4 spacing at the stacked SRAMs' seams)
     - 8,119
   * - ``t1``, ``t2``, ``t3`` (`record <2026-12-23-cts-2.rst>`__)
     - b05b583 and trial settings
     - clock tree
     - +0.2 / +173.8 (``t1``)
     - 0
     - +4.5 at FF (``t1``)
     - not run
     - not run
     - 8,089 (``t1``)
   * - release clone, placement (`record <2026-12-23-route-2.rst>`__)
     - 9f790ac, flow 9a02d9a
     - placement
     - +30.1 / +218.1
     - 0 / 0
     - not run
     - not run
     - not run
     - 7,028
   * - release clone, global route
     - 9f790ac, flow 9a02d9a
     - global route
     - -0.5 / +125.6
     - -0.5 (1 endpoint)
     - +2.0 at FF
     - 0
     - not run
     - 8,166
   * - release clone, final and sign-off
     - 9f790ac, flow 749cd10
     - GDS, full ``signoff run``
     - -4.9 (both clocks, SS)
     - -20.9 (8 endpoints)
     - -9.9 at FF in ``func``, -23.0 at FF in ``shift``
     - 0
     - 0
     - 8,166
   * - ``scan3`` trial (`record <2026-12-23-scan-3.rst>`__)
     - RTL of 07:22, scan stitching of 36fe0f6
     - clock tree
     - crossing +302.1 at SS
     - not run
     - crossing +22.4 at FF
     - not run
     - not run
     - not run
   * - grid trials on the first run's routed database (`record <2026-12-23-ir-grid.rst>`__)
     - 749cd10, grid of 71dce50
     - sign-off power and ir
     - not run
     - not run
     - not run
     - 0 (global route of 4_cts)
     - not run
     - 8,166
   * - closure ECO trial on the first run's routed database (`record <2026-12-23-eco-1.rst>`__)
     - 749cd10, flow of e53324e
     - ECO, sign-off slack and electrical
     - +0.2 (SS)
     - 0
     - +7.9 at FF in both modes
     - 0
     - 0
     - not run
   * - ``n4`` clock-tree trial (`record <2026-12-23-cts-3.rst>`__)
     - RTL of e2ba129 without the ingress data gates, clock settings of a4500b2
     - clock tree
     - +3.5 after repair, with its 10 ps margin
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``r13`` rebuild (`record <2026-12-23-route-3.rst>`__)
     - a4500b2, kept build folder
     - GDS, full ``signoff run``
     - -24.3 (both clocks, SS)
     - -72.7 (5 endpoints)
     - -2.3 at FF in both modes
     - 0
     - 0
     - 7,783
   * - lane and power groups without nested gates, branch ``lane-gating-trial`` (`record <2026-12-23-cts-4.rst>`__)
     - ab2b0e1 (68fc047 with the RTL and synthesis change of that record)
     - clock tree
     - +11.2 after repair, with its 10 ps margin
     - not run
     - +15.0 after repair, with its 15 ps margin
     - not run
     - not run
     - 7,453 (after the tree)
   * - clean run in a fresh clone (`record <2026-12-23-route-4.rst>`__)
     - 7e38df9, empty build folder, ``NUM_CORES=12``
     - GDS, full ``signoff run``
     - +6.6 (both clocks, SS)
     - 0
     - +8.4 at FF in both modes
     - 0
     - 0
     - 7,759
   * - long leaf wires split after the tree (`record <2026-12-23-cts-5.rst>`__)
     - 946af14's ``flow/post_cts.tcl`` on the placement of ``lane-gating-trial``
     - clock tree
     - +11.2 after repair, with its 10 ps margin
     - not run
     - +15.0 after repair, with its 15 ps margin
     - not run
     - not run
     - not run
   * - model check and readback of the clean run's hand-off views (`record <2026-12-23-handoff-2.rst>`__)
     - 7e38df9's database, sign-off extraction and views
     - hand-off views checked, no stage run
     - not run (models within 5.1 ps of the block, 27.6 ps in hold on stream control pins)
     - not run
     - not run
     - not run
     - not run
     - not run
   * - bench at 1, 2 and 4 lanes, sequencer unit bench (`record <2026-12-23-bench-lanes.rst>`__)
     - 946af14 with the narrowed ``res_data`` check
     - bench only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - clean run in a fresh clone (`record <2026-12-23-route-5.rst>`__)
     - 946af14, empty build folder, ``NUM_CORES=12``
     - GDS, full ``signoff run``: FAIL on clock-pin slew at two pins
     - +10.4 (both clocks, SS)
     - 0
     - +8.3 at FF in both modes
     - 0
     - 0
     - 7,486
   * - release run in a fresh clone (`record <2026-12-23-route-6.rst>`__)
     - 3cae1d9, empty build folder, ``NUM_CORES=12``
     - GDS, full ``signoff run``: SIGNOFF PASS
     - +10.4 (both clocks, SS)
     - 0
     - +8.3 at FF in both modes
     - 0
     - 0
     - 7,486
   * - model check and readback of the signed-off hand-off views (`record <2026-12-23-handoff-3.rst>`__)
     - 3cae1d9's database, sign-off extraction and views
     - hand-off views checked, no stage run
     - not run (models within 5.0 ps of the block, 17.9 ps in hold on stream control pins)
     - not run
     - not run
     - not run
     - not run
     - not run
   * - release bars on the release database (`record <2026-12-23-release-1.0.rst>`__)
     - 4bf97cf on the database of 3cae1d9
     - ``signoff run --release``: SIGNOFF PASS
     - +10.4 (both clocks, SS)
     - 0
     - +8.3 at FF in both modes
     - 0
     - 0
     - 7,486
   * - clean ``make signoff``, 1.0 and the 1.1 ECO (`record <2026-12-24-release-1.1.rst>`__)
     - fdb0b72, fresh clone, empty build folder
     - sign-off of both: SIGNOFF PASS (28 and 29 passed)
     - +10.4 (both clocks, SS) on both
     - 0
     - +8.3 (1.0) and +8.4 (1.1) at FF in both modes
     - 0
     - 0, and 0 on twelve draws of each
     - 7,486 (1.0), 7,494 (1.1)
   * - clean ``make signoff``, 1.0 and the 1.1 ECO, every project check (`record <2026-12-24-clean-run-c608834.rst>`__)
     - c608834, fresh clone, empty build folder
     - sign-off of both: SIGNOFF PASS (28 and 29 passed), 7 and 6 project checks passed; ``--release`` on 1.1 PASS (30)
     - +10.4 (both clocks, SS) on both
     - 0
     - +8.3 (1.0) and +8.4 (1.1) at FF in both modes
     - 0
     - 0; the flow's deck on all 308 windows (`record <2026-12-24-drc-flow-deck.rst>`__)
     - 7,486 (1.0), 7,494 (1.1)
   * - idle power of 1.1 by group and tree level (`record <2026-12-24-idle-split-1.1.rst>`__)
     - c608834's 1.1 database and sign-off extraction
     - ``make idle-split``, no stage run: idle 3.5587 / load 27.3163 mW at SS (13.0%), 3.1955 / 32.5338 mW at TT (9.8%)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 7,494
   * - first 1.2 flow run, kept build folder (`record <2026-12-24-flow-1.2.rst>`__)
     - RTL 3bbfe51, tree bb1324b
     - sign-off: FAIL on ``frozen`` (pins moved), 28 passed
     - +10.3, worst of both clocks (sign-off)
     - 0
     - +9.7 (FF)
     - 0
     - 0 (sign-off's windows)
     - 7,530
   * - release 1.2, clean ``make signoff`` (`record <2026-12-24-clean-run-1.2.rst>`__)
     - b9ecf66
     - sign-off: PASS, 29 passed; views, model check and 9 project checks pass
     - +10.1, worst of both clocks (sign-off)
     - 0
     - +8.4 (FF)
     - 0
     - 0 (sign-off's windows)
     - 7,575
   * - 2.0 sources with the reset and accumulator mends, clean ``make signoff`` (`record <2026-12-25-clean-run-2.0.rst>`__)
     - 85c5184
     - sign-off: PASS at 1.25 GHz and at 1.125 GHz, 29 passed each; 13 project checks pass; arc comparison against 1.2 fails
     - +7.8 at 800 ps, +96.8 at 889 ps, worst of both clocks (sign-off)
     - 0
     - +9.0 (FF)
     - 0
     - 0 (sign-off's windows)
     - 7,525
   * - 2.0 sources, crossing scan chain on port 4, clean ``make signoff`` (`record <2026-12-26-signoff-scan-port.rst>`__, run 1)
     - 195c568
     - sign-off: FAIL at both grades, electrical only (34 pins over the 320 ps slew limit, worst 389 ps); views, arc comparison and 13 project checks pass
     - +11.0 at 800 ps, +100.0 at 889 ps, worst of both clocks (sign-off)
     - 0
     - +8.2 (FF)
     - 0
     - 0 (sign-off's windows)
     - 7,498
   * - 2.0 sources with the ECO's slew pass, ``make signoff`` from run 1's routed stages (`record <2026-12-26-signoff-scan-port.rst>`__, run 2)
     - 5f9a04c
     - sign-off: PASS at 1.25 GHz and at 1.125 GHz, 29 passed each; views, arc comparison and 13 project checks pass
     - +11.0 at 800 ps, +100.0 at 889 ps, worst of both clocks (sign-off)
     - 0
     - +7.7 (FF)
     - 0
     - 0 (sign-off's windows)
     - 7,500

Release 1.2 is recorded in ``2026-12-24-release-1.2.rst`` (the release bars
and the idle split of the released database beside 1.1's), and
``2026-12-24-clock-skew-1.2.rst`` finds where its clock and port skew come
from, with ``2026-12-24-branch-aim-trial.rst`` trying its mend on the tree
stage as a what-if; ``2026-12-24-drc-1.2.rst`` holds eleven more draws of sign-off's DRC and
the flow's deck on every window of its GDS.

Other records of release 1.1 and of the corrections to 1.0:
``2026-12-23-models-1.0.rst`` (margined timing models and the 5 ps model
check), ``2026-12-23-mutants-1.0.rst`` (three mutant draws and every
survivor), ``2026-12-24-drc-seeds.rst`` (DRC over more windows),
``2026-12-23-bench-1.1.rst`` (the 1.1 bench) and ``2026-12-23-eco-1.1.rst``
(the ECO stage).

Release 2.0, the 1.25 GHz grade: ``2026-12-25-measure-1.2-at-800.rst`` times
the 1.2 database with the 1.25 GHz constraints by unit, stage and port group,
which decides the RTL cuts; ``2026-12-25-scan-order.rst`` orders the scan
chains by clock branch and finds what the shift hold buffers serve, and
``2026-12-25-branch-aim.rst`` aims every clock branch at SS and FF together
in the clock tree stage; ``2026-12-25-checks-two-grades.rst`` runs the project
checks at both grades on 1.2's database, and ``2026-12-25-flow-2.0.rst`` is
the first implementation of 2.0 at 800 ps with both sign-off verdicts.
``2026-12-25-clean-run-2.0.rst`` is the clean ``make signoff`` of the 2.0
sources with the ``clk_csr`` gate and accumulator mends, which passes sign-off
at both grades. ``2026-12-26-signoff-scan-port.rst`` keeps the crossing scan
chain on port 4, so that the arc comparison against 1.2 passes, and adds a
slew pass to the closure ECO after the clean run of that commit failed sign-off
on data slew; the pictures ``units-2.0.png``, ``clock-tree-2.0.png`` and
``layout-2.0.png`` are from its second run.
