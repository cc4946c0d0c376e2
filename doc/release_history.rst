===============
Release history
===============

Release 1.2 is the current release, and its figures stay in the
`README <../README.md>`__ beside the list of releases and their commits. The
figures of the earlier releases, 1.1 and 1.0, are kept here as they were
published, each with the run that made it, together with the way to rebuild
those releases.

Release 1.1
===========

Release 1.1 is the commit that carries
`runs/2026-12-24-clean-run-c608834.rst <../runs/2026-12-24-clean-run-c608834.rst>`__;
the ECO and its figures are recorded in
`runs/2026-12-24-release-1.1.rst <../runs/2026-12-24-release-1.1.rst>`__.
It was made as a functional ECO on the signed-off 1.0 database, with the RTL,
model and bench changes kept as patches that the build applied to a copy
(`runs/2026-12-23-eco-1.1.rst <../runs/2026-12-23-eco-1.1.rst>`__).

Figures
-------

One clean ``make signoff NUM_CORES=12 SIGNOFF_JOBS=10`` of c608834, in a
fresh clone beside the locked limits with an empty build folder, ended
``SIGNOFF PASS`` on both configurations: 28 passed for 1.0 and 29 for 1.1, the
lock compared in each, with exit status 0. All 7 project checks passed on 1.0,
all 6 on the ECO database (scan shift with the rewritten chain file,
four-state, clock insertion and skew, Vt mix, idle power with TT beside SS, TT
leakage), the hand-off views, SRAM power and the 5 ps model check passed on
both, the 1.1 LEF equals 1.0's byte for byte, and ``signoff run --release`` on
the 1.1 configuration then passed (30 passed)
(`runs/2026-12-24-clean-run-c608834.rst <../runs/2026-12-24-clean-run-c608834.rst>`__).
Its figures equal those of the earlier clean run of fdb0b72, whose 1.1
idle-power check had failed to build its testbench (fixed in 4cff762): the
same ``runs/signoff.csv`` rows, and the same DEF, netlist and chain file byte
for byte. The table gives the 1.1 figures of the run of c608834.

.. list-table:: Release 1.1, clean run of c608834
   :header-rows: 1

   * - Target
     - Limit
     - Measured on 1.1 (clean run of c608834)
     - State
   * - decision time at 4 lanes
     - 2,860 cycles (10,240/4 + 300)
     - 2,655 cycles on the final netlist (gate-level ``test=workload``)
     - closed
   * - lanes
     - 1, 2 or 4, nearest 50,000 placed cells
     - 4; 50,041 cells at the 1.1 synthesis, 55,441 placed
     - closed
   * - outline
     - die 219.33 x 138.58 um, fixed at RTL freeze
     - 30,395.8 um2, the 1.0 outline kept (frozen)
     - closed
   * - ECO size
     - at most 60 cells added, none moved, at most 1,000 nets routed again
     - 54 added, 4 tie cells removed, 0 resized, 0 moved, 521 nets routed
       again (the stage counts 616)
     - closed
   * - setup, TNS
     - 0 ps
     - ``func`` SS +10.4, TT +158.7, FF +226.5 ps; ``shift`` SS +1,389.8,
       TT +1,588.4, FF +1,694.6 ps; TNS 0
     - closed
   * - hold, ``func`` and ``shift``
     - 0 ps
     - SS +23.2, TT +15.6, FF +8.4 ps
     - closed
   * - clock insertion, ``clk`` at SS
     - 350 ps
     - 277.5 ps mean, 317.6 ps max, skew 57.1 ps; TT 215.3 / 255.8; FF
       183.9 / 224.8
     - closed
   * - port registers against the mean
     - 44.45 ps
     - port skew 28.3 ps, clock skew 54.3 ps
     - closed
   * - clock-pin slew at TT
     - 60 ps
     - 36.3 ps, 0 of 5,679 pins over
     - closed
   * - data slew at SS, capacitance
     - 320 ps, Liberty
     - 0 pins over at every corner (worst 310.5 ps), 0
     - closed
   * - routing, DRC, LVS
     - 0, pass
     - 0 router markers; routing, DRC and LVS groups pass; DRC on 12 draws
       of 62 windows, 181 of 308 windows with 0 markers on each release; the
       flow's deck run by us on all 308 windows finds no marker of a rule
       that sign-off counted in a drawn window
     - closed
   * - static IR drop at SS
     - 3% a rail (18.9 mV)
     - VDD 2.09% (13.2 mV), VSS 2.12% (13.4 mV) at 65.97 mW
     - closed
   * - SRAM power counted for the IR drop
     - 3 mW a 256x64, 5 mW a 256x128
     - 3.35 and 5.36 mW each (``make sram-power``)
     - closed
   * - Vt mix
     - SLVT at most 28%, RVT at least 35%
     - SLVT 4.3%, LVT 10.9%, RVT 84.8% of 55,441 cells
     - closed
   * - idle power
     - at most 15% of full load at SS
     - 13.0% at SS, 9.8% at TT (``make signoff``'s 1.1 project checks)
     - closed
   * - leakage at TT
     - reported
     - standard cells 71.17 uW (1.0: 71.25 uW); SRAMs 1,160.10 uW
     - reported
   * - RTL coverage, mutants
     - 90%; 85% of 30, 70% of 20 in control
     - 100% lines and branches; 100% and 90.0% with the gating benches,
       93.3% and 85.0% by the release bench alone
     - closed
   * - equivalence, gate-level simulation, crossings, structure
     - pass
     - pass (6 of 6 against the 1.1 synthesis, 22 of 22)
     - closed
   * - scan
     - 16 chains within 10%, every chain shifts
     - 16 chains of 354 to 362 flops, 48 of 48 shifts with the rewritten
       chain file
     - closed
   * - four-state outputs after reset
     - none unknown
     - 9 of 9 known
     - closed
   * - hand-off views
     - GDS, LEF, netlists, SPEF, SDC, Liberty
     - all written; LEF equal to 1.0's; the 5 ps model check passes at SS,
       TT and FF with no port optimistic (worst -0.01 ps), and the models
       carry arcs on ``res_data[21:18]``
     - closed
   * - ``make signoff`` run time
     -
     - 8,979 s (150 minutes) in one piece, 125 minutes to the 1.1 verdict,
       beside KLayout DRC jobs at low priority (fdb0b72: 8,477 s, also
       shared)
     - measured

``runs/signoff.csv`` now holds the sign-off figures of the 1.2 clean run.
Those of 1.1 are in the copy at b4c6289.

DRC beyond sign-off's draw
--------------------------

Sign-off's DRC deck runs on 62 of the die's 308 windows a run. Twelve draws
(the default and seeds 2 to 12) covered 181 windows of 1.0 and the same 181 of
1.1, all with 0 markers. One of the windows never drawn holds the ECO's four
``res_data[21:18]`` port buffers
(`runs/2026-12-24-drc-seeds.rst <../runs/2026-12-24-drc-seeds.rst>`__).
Beside sign-off, we ran the flow's deck on every one of the 308 windows of both
releases (``scripts/drc_clip.py``): all markers, 54,982 on 1.1 and 54,829 on
1.0, are of 19 rules that the deck also marks in windows that sign-off drew and
passed, so none is of a rule that sign-off was seen to count; 130 markers are
new in 1.1, 7 of them in the port buffers' window (inside the kit's buffer
layout, and two M4.S.5 on the new pin wiring). This is our own check, not
sign-off, and it cannot say which rules sign-off counts
(`runs/2026-12-24-drc-flow-deck.rst <../runs/2026-12-24-drc-flow-deck.rst>`__).

CI
--

The CI run of c608834 passed in 961 s, within the 20-minute budget. A run of
``.ci/run`` in a fresh clone of fdb0b72 with an empty HOME, at low priority
beside a clean ``make signoff``, took 2,045 s and ended
``6 passed, 0 failed``.

Rebuilding 1.1 and 1.0
----------------------

Both releases are rebuilt from commit b4c6289, which built and signed off 1.0
and 1.1 in the clean run of c608834: check it out and run
``make signoff NUM_CORES=12`` there, without copying the locked limits' bench
into it. Such a rebuild now fails the lock group, and only that group, because
the locked limits hold the release bench (``tb/cloister_srp_tb.sv``,
``tb/srp_tb_pkg.sv``, ``tb/srp_tb_mask.svh`` and ``tests/cases``) in its 1.1
form, which that commit keeps only as a patch. ``signoff run --only lock`` in a
checkout of b4c6289 reports 11 of the 13 locked files missing or changed.
Copying the locked bench into that checkout would judge the 1.0 RTL by the 1.1
bench.

The main line carries the 1.1 function in its own sources. The two patches
are applied to ``rtl/``, ``model/``, ``tb/`` and ``design.json``,
``tests/cases`` are written again by the patched model, and the ECO stage and
the 1.1 sign-off configuration are gone. Release 1.2, a re-implementation for
idle power with the interface of 1.1, is built on it.

Release 1.0
===========

Release 1.0 is commit 1735607. Its figures come from a clean ``make signoff``
of 3cae1d9
(`runs/2026-12-23-route-6.rst <../runs/2026-12-23-route-6.rst>`__), and
``signoff run --release`` passed on it
(`runs/2026-12-23-release-1.0.rst <../runs/2026-12-23-release-1.0.rst>`__).
It is rebuilt together with 1.1 from commit b4c6289, as described under
`Rebuilding 1.1 and 1.0`_.
