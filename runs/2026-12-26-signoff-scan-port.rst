make signoff with the crossing scan chain on port 4 (commits 195c568 and 5f9a04c)
=================================================================================

``make signoff`` of 85c5184 exited with status 2. Both sign-off runs passed,
and so did the 13 project checks, but ``make arc-compare`` failed on 48 arcs
missing or new against release 1.2's timing models, all on ``scan_in[4]`` and
``scan_in[6]``. This record covers the mend and the two runs that followed.

Cause
-----

* ``flow/scan_stitch.tcl`` numbered the chains from north to south by their
  centre. The chain that starts on the ``clk_csr`` flops (the crossing chain)
  took whichever port its centre gave, which was port 6 in the 2.0 runs.
  Release 1.2 had it on port 4.
* Each scan input is timed on the clock of its chain's first flop. So in 2.0,
  ``scan_in[4]`` had setup and hold arcs to ``clk`` and ``scan_in[6]`` had them
  to ``clk_csr``, the other way round from 1.2's models. That gives 2 ports x
  2 arcs missing and 2 new, in each of the 6 views: 48 in all.

Mend (commit 195c568)
---------------------

* The stitcher puts the crossing chain on ``SCAN_CROSSING_PORT``, set to 4 in
  ``flow/config.mk``. The other chains take the other ports from north to
  south. The chain order inside each chain does not change.
* ``scripts/check_floorplan.py`` (run by ``make ci-flow`` on the placed
  database) fails if the setting is not 4, or if the crossing chain is on
  another port. It was seen to fail on bad input. The inputs were copies of the
  global-placement database of the run below:

  * with ``tests/cases/scan_crossing_port.tcl``, which swaps the chains on
    ports 4 and 5, it fails with ``the crossing chain is on scan port 5, not 4
    as in release 1.2's models``;
  * with ``tests/cases/bad_floorplan_config.mk``, it fails with ``setting
    SCAN_CROSSING_PORT is '6', not '4'``, among its other failures;
  * on the database as placed, it passes with 0 failures.

Run 1: clean make signoff of 195c568
------------------------------------

.. code-block:: text

   git clone <repository> clean && cd clean          # commit 195c568
   # build/ an empty folder of its own
   make signoff NUM_CORES=12 SIGNOFF_JOBS=10

The run took 13,613 s, from 14:06:41 to 17:53:34, and exited with status 2.
From 14:06 to 14:25 a CI run of 195c568 ran beside it at low priority, and
from 16:21 on, run 2 did.

* Stitching logged ``FLW-0930 The crossing chain, north to south chain 6,
  takes scan port 4``. The chain file has ``chain 4 clk_csr,clk 372``. The
  CI check reads chain 4 as 285 ``clk_csr`` flops, the lock-up latch, and then
  87 ``clk`` flops.
* The arc comparison passed: 0 arcs missing, new or unparsed, and 2,143 arc
  edges worse than 1.2's by more than 10 ps (these are listed, not failed).
* The views, the model check, the LEF comparison and all 13 project checks
  passed.
* Both sign-off runs failed in one group, electrical:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 34 pins over; worst place7447/A 0.3891 ns (at most 0.32),
              g_lane[3].u_lane.stage5_imag[96]$_DFF_P_/SE 0.389 ns (at most 0.32)
   SIGNOFF FAIL cloister_srp_1250 (not signed off): 28 passed; failed: electrical
   SIGNOFF FAIL cloister_srp (not signed off): 28 passed; failed: electrical

The closure ECO had already counted the misses: ``FLW-0970 ... slew 35`` before
it ran, and ``slew 34`` after.

Diagnosis
---------

* Of the 34 pins, 33 are on one ``scan_en`` branch: ``net7435``, driven by
  ``place7453`` (BUFx6f, at 112, 102 um). It has 40 loads, about 40 um away,
  near (120, 64) and (136, 63).
* The extracted wire holds only 22.4 fF against 29 to 39 fF of pins. Its slew is
  103 ps at the driver and 389 ps at the far loads, so most of the slew comes
  from the routed wire's resistance. The layers that the wire takes were not
  read.
* The other pin is ``g_snap[0].u_sram.rd_out[41]/D`` (327 ps), at the end of
  a 52 um single-load functional net from ``_53334_``.
* The ECO's ``repair_design`` counted 2 slew violations. On the final database,
  with its SPEF read back, it counted 6 in ``func`` and 7 in ``shift``. It
  marked them repaired with 0 buffers and 0 resized cells, and the count stayed
  at 34. It finds the nets on the extracted wires but sizes its repair on
  estimated ones, and on those the nets pass.
* The previous clean run (85c5184) had no such net. The new chain-to-port
  order changed the placement after stitching, and with it this branch's
  route.

Mend (commit 5f9a04c)
---------------------

* Before ``repair_design``, the closure ECO lists every standard-cell input
  whose extracted slew at the slow corner is over 300 ps, which is the kit's
  320 ps limit less 20 ps (FLW-0978).
* It groups each net's listed pins that lie within 15 um of each other. Each
  group gets a BUFx4f halfway between the driver and the group's centre
  (FLW-0980).
* On run 1's routed database, 54 pins on 7 nets were listed, and 12 buffers
  went in:

.. code-block:: text

   [INFO FLW-0970] before the ECO, func: slow setup 12.1 ps, hold 13.4 ps; fast setup 157.7 ps, hold 5.5 ps; setup TNS 0.0 ps, slew 35, capacitance 0
   [INFO FLW-0980] 12 buffers for 7 signal nets over 300 ps
   [INFO FLW-0971] 21 cells new, resized or moved, 186 beside them; 342 nets to route again
   [INFO FLW-0970] after the ECO, func: slow setup 13.9 ps, hold 13.5 ps; fast setup 157.7 ps, hold 7.7 ps; setup TNS 0.0 ps, slew 0, capacitance 0

Run 2: make signoff of 5f9a04c from run 1's routed stages
----------------------------------------------------------

* The checkout was at 5f9a04c. Its build folder started as a copy of run 1's
  flow folder.
* ``flow/freshen.py`` compares each stage's inputs by content. Synthesis,
  floorplan, placement, clock tree and routing had the same inputs as in run
  1, at the same 12 threads, so they were kept. The ECO and final stages were
  run again because ``flow/eco.tcl`` changed.
* The ECO stage ran first on its own (``make eco NUM_CORES=12``), from 16:21
  to 16:35. Then ``make signoff NUM_CORES=12 SIGNOFF_JOBS=10`` ran from
  16:35:43 to 19:03:05 (8,842 s) and exited with status 0.
* Run 2 is not a clean run from an empty folder. Its stages before the ECO are
  run 1's.
* The commit after 5f9a04c changes only a comment in ``flow/eco.tcl``; make
  would run the ECO stage again for it, since the file's content changed. That
  was not run.

.. code-block:: text

   signoff: signoff/cloister_srp_1250.toml "verdict": "PASS"
   signoff: signoff/cloister_srp.toml "verdict": "PASS"
   views: handoff passed
   views: model-check passed
   views: arc-compare passed
   views: lef-compare passed
   project-checks: 13 passed, 0 failed

Both configurations pass with 29 checks each. Antenna, rebuilt, levels, faults
and record are not applicable.

``runs/signoff.csv`` holds both configurations' figures from this run, as
``signoff run --record`` wrote them.

.. list-table:: Worst slack from sign-off (ps); TNS 0 in every mode and corner
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - ``func`` setup at 1.25 GHz
     - +11.0
     - +114.7
     - +157.2
   * - ``func`` setup at 1.125 GHz
     - +100.0
     - +203.7
     - +246.2
   * - ``shift`` setup (250 MHz)
     - +1,471.0
     - +1,638.7
     - +1,728.5
   * - hold, ``func`` and ``shift``
     - +13.2
     - +13.6
     - +7.7

* Worst setup path at SS, the same at both grades: from
  ``g_lane[2].u_lane.stage4_stream[28]`` to ``stage5_imag[47]``.
* Worst hold, at FF: from the ``cand_write_data[93]`` register to
  ``g_cand[0].u_sram.write_data[93]``.
* Port skew, SS / TT / FF:

  * ``clk``: 25.1 / 16.5 / 15.4 ps, against 40 ps at 1.25 GHz and 44.45 ps
    at 1.125 GHz;
  * ``clk_csr``: 13.7 / 10.9 / 7.8 ps.

* Mean clock arrival, SS / TT / FF:

  * ``clk``: 270.6 / 210.4 / 179.4 ps;
  * ``clk_csr``: 288.8 / 215.7 / 176.4 ps.

* Data slew: 0 pins over at any corner. The worst is ``place5801/A`` at
  315.2 ps, against 320.
* IR drop:

  * 1.25 GHz: VDD 2.32%, VSS 2.34%, with 73.07 mW in the power window;
  * 1.125 GHz: VDD 2.09%, VSS 2.10%, with 65.72 mW.

* Cells: 54,385 placed, 7,499.9 um2 of cell area, 329,086 um of wire. DRC,
  LVS, routing and frozen ports pass.
* Function groups at both grades: the locked bench 15 of 15, coverage 100%,
  mutants 100% and 85%, equivalence 6 of 6. Decision time is 2,673 cycles.
* Leakage recovery at the final stage moved 4,681 of 11,603 candidates to
  RVT. Setup went from +13.9 to +11.0 ps (the flow's own figures), and hold
  stayed at +7.7 ps.

Arc comparison against 1.2's models (``make arc-compare``): PASS.

* 0 arcs are missing, new or unparsed.
* 2,144 arc edges are worse than 1.2's by more than 10 ps. The check lists
  these and does not fail on them.
* The largest are:

  * ``scan_out[11]`` clock to output, +240.3 ps at SS (403.6 to 643.9 ps),
    because the chains end where their cut falls and not near their pins;
  * ``rst_csr_n`` setup, +150.8 ps at SS (-12.6 to 138.2 ps), from the
    ``clk_csr`` gate enable.

The views: the model check passes at SS, TT and FF at 800 and 889 ps, and
the LEF is equal to 1.1's (outline 219.333 by 138.583 um, 408 pins).

The 13 project checks pass:

* scan shift: 48 of 48 chain shifts, 16 chains of 372 or 373 flops;
* four-state: 9 of 9 control outputs known after the resets;
* clock report at both grades. ``clk`` at SS: insertion mean 278.3 ps, max
  303.8 ps, skew 59.5 ps. ``clk_csr`` at SS: 295.2 / 307.8 / 15.9 ps;
* Vt mix: SLVT 11.8%, LVT 12.9%, RVT 75.3% of 54,385 cells;
* idle power at both grades (table below);
* idle census: 48 registers clocked in idle, all in the wake set;
* output slew at both grades: worst ``scan_out[6]`` 231.2 ps against
  320 ps;
* leakage at TT in standard cells: 140.98 uW before recovery, 116.16 uW
  after. The SRAMs draw 1,160.10 uW;
* SRAM power at both grades.

.. list-table:: Standard-cell power (mW), ``make idle-power``
   :header-rows: 1

   * - grade
     - idle SS
     - idle TT
     - full load SS
     - full load TT
     - idle / load at SS
   * - 1.25 GHz
     - 1.6581
     - 0.5234
     - 30.1880
     - 35.2995
     - 5.5%
   * - 1.125 GHz (at most 1.779 idle at SS)
     - 1.6279
     - 0.4908
     - 27.2527
     - 31.7775
     - 6.0%

CI (``.ci/run`` in a fresh clone of 195c568 with an empty HOME, at low
priority beside run 1) passed in 1,140 s, 5 of 5 steps. Its floorplan check
read the crossing chain on port 4.

The layout pictures ``units-2.0.png``, ``clock-tree-2.0.png`` (``make
pictures``) and ``layout-2.0.png`` (``flow/layout_image.py`` on the GDS) are
from this run's final database.

Not done
--------

* No clean ``make signoff`` of 5f9a04c from an empty build folder was run.
  Run 1 took 3.8 hours, which did not fit again in this session.
* ``signoff run --release`` was not run.
