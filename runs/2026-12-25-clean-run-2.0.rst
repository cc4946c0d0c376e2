Clean sign-off of the 2.0 sources at both grades (commit 85c5184)
================================================================

This is one clean ``make signoff`` of commit 85c5184. That commit carries two
RTL mends to the 2.0 sources of the first implementation
(``2026-12-25-flow-2.0.rst``):

* the ``rst_csr_n`` port opens the ``clk_csr`` root gate, so that
  ``csr_bvalid`` and ``csr_rvalid`` fall at K from any start state (commit
  9f6f763);
* each lane accumulator is again a one-cycle 32-bit saturating add, ten
  cycles after the SRAM address (commit 15e4dca).

The block was laid out once with both mends, by this run. The run used a
fresh clone beside the locked limits, with an empty build folder of its own.

.. code-block:: text

   git clone <repository> clean && cd clean          # commit 85c5184
   # build/ an empty folder of its own
   make signoff NUM_CORES=12 SIGNOFF_JOBS=10

It ran in one piece from 11:21:20 to 14:08:59, 10,059 s (167.7 minutes), and
exited with status 2, because the arc comparison against 1.2's models fails
(below). Every other verdict passes.

* The final database was written at 12:42, 81 minutes in.
* The sign-off runs ended at 12:56 (1.25 GHz) and 13:07 (1.125 GHz).
* The hand-off views, the model check, the arc and LEF comparisons and the 13
  project checks took the rest.

The machine was shared for part of the run:

* ``make signoff-function`` of the same sources, with three jobs, ran for the
  first 8 minutes.
* A CI run of dcd54af, which differs from 85c5184 only in the README, ran at
  the lowest priority from 11:39 to 12:00.

.. code-block:: text

   signoff: signoff/cloister_srp_1250.toml "verdict": "PASS"
   signoff: signoff/cloister_srp.toml "verdict": "PASS"
   views: handoff passed
   views: model-check passed
   views: arc-compare FAILED
   views: lef-compare passed
   project-checks: 13 passed, 0 failed

``runs/signoff.csv`` holds both configurations' figures from this run, as
``signoff run --record`` wrote them.

The layout pictures are ``units-2.0.png`` (placement by unit) and
``clock-tree-2.0.png`` (the clock nets by gate). ``make pictures`` made both
from this run's final database. The GDS picture is ``layout-2.0.png``, made by
``make layout-image``.

What the flow did
-----------------

==========================  =====================================================
stage                       result
==========================  =====================================================
synthesis                   49,620 cells, 15,446 um2 (sign-off counts 49,611)
placement                   406 signal pins placed as 1.1 has them and kept
                            (FLW-0967, FLW-0968); 16 scan chains, 20 hops
                            between clock branches
clock tree (4_1_cts)        8 root and 2 bank gates under ``clk``, 1 root and 2
                            bank gates under ``clk_csr``; mean arrival -2.3 ps
                            (SS) and -2.0 ps (FF) from 1.1's for ``clk``,
                            +1.5 and +1.0 ps for ``clk_csr`` (the stage's
                            estimate); 4,373 hold buffers in shift (first 2.0
                            run: 4,516; 1.2: 5,121)
global route (5_1_grt)      overflow 0
detailed route (5_2_route)  0 violations, 324,929 um of wire
closure ECO (6_1_fill)      before: SS setup +7.9 ps, FF hold -1.2 ps, no slew
                            or capacitance miss; after: SS setup +7.6 ps, hold
                            +20.8 ps at SS and +8.1 ps at FF; 3 cells changed,
                            11 nets routed again, no clock leaf buffer
final (leakage recovery)    4,837 of 11,573 candidates to RVT (3,655 LVT, 7,918
                            SLVT); setup +7.8 ps and hold +9.0 ps kept
==========================  =====================================================

Sign-off
--------

Both configurations pass on the one database, each with 29 checks passed.
Antenna, rebuilt, levels, faults and record are not applicable.

.. list-table:: Worst slack from sign-off (ps); TNS 0 in every mode and corner
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - ``func`` setup at 1.25 GHz
     - +7.8
     - +104.0
     - +147.0
   * - ``func`` setup at 1.125 GHz
     - +96.8
     - +193.0
     - +236.0
   * - ``shift`` setup (250 MHz)
     - +1,479.2
     - +1,644.2
     - +1,732.8
   * - hold, ``func`` and ``shift``
     - +32.7
     - +21.1
     - +9.0
   * - output setup at 1.25 GHz / 1.125 GHz
     - +52.6 / +141.6
     - +151.7 / +240.7
     - +206.2 / +295.2

The worst setup path at SS, the same at both grades, runs from
``g_lane[0].u_lane.stage6_imag_high[0]`` to ``stage7_imag[9]``. The worst
hold, at FF, is a scan hop from ``cand_word[158]`` to ``cand_word[157]``.

Clocks, from sign-off's clock group and ``make clock-report`` (SS, TT and FF):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``clk`` insertion, mean / max / skew (ps)
     - 279.1 / 311.7 / 66.1
     - 216.8 / 252.6 / 65.9
     - 184.8 / 223.7 / 70.9
   * - ``clk_csr`` insertion, mean / max / skew (ps)
     - 297.0 / 301.7 / 7.7
     - 221.6 / 226.1 / 7.4
     - 180.8 / 183.8 / 6.0
   * - ``clk`` mean arrival (1.1's)
     - 271.3 (270.2)
     - 211.1 (209.9)
     - 180.2 (179.6)
   * - ``clk_csr`` mean arrival (1.1's)
     - 290.5 (287.8)
     - 217.2 (216.4)
     - 177.5 (175.9)
   * - port register farthest from the mean, ``clk`` (limit 40 ps at 1.25 GHz, 44.45 ps at 1.125 GHz)
     - 31.6, ``g_snap[0].u_sram.wd_in[49]``
     - 22.1
     - 23.1, ``g_snap[0].u_sram.wd_in[45]``
   * - port register farthest from the mean, ``clk_csr``
     - 6.5, ``csr_awready``
     - 6.0
     - 4.2

Clock-pin slew at TT is 27.4 ps at most, with 0 of 5,956 pins over 60 ps.
The first 2.0 run missed port skew at 1.25 GHz with 40.2 ps on the same
snapshot write-data bank; this placement and tree leave it at 31.6 ps. No
flow setting changed between the two runs.

Other sign-off figures:

* IR drop: VDD 2.26% and VSS 2.29% at 1.25 GHz (73.12 mW in the power
  window); VDD 2.04% and VSS 2.06% at 1.125 GHz (65.77 mW).
* Data slew and capacitance: 0 pins over at every corner (worst slew 315.8 ps
  against 320 ps at SS, on an internal pin).
* Frozen ports, pins, pin order and outline: 0 changes.
* Decision time: 2,673 cycles at four lanes (bound 2,860), and the overhead is
  113 cycles.
* Function groups at both grades: the locked bench 15 of 15, coverage 100%
  of lines and branches, gate-level simulation 22 of 22, equivalence 6 of 6.
* Mutants: 100% of 30 and 85% of 20 in control (17 of 20 caught, 1 proved
  equivalent), against bars of 85% and 70%. The design's own bench alone,
  which binds at a release, scores 93.3% and 80.0%.

Mutant survivors
----------------

Two of the three control survivors are those of the default draw that
``2026-12-23-mutants-1.0.rst`` answers:

* 91: ``tone[4]`` held at 1;
* 94: the port enable of snapshot SRAM 2 held at 1.

Survivor 96 holds ``round == CodeRound`` at 1 in the load of
``u_power.final_code``, so the code is loaded at the end of every round, not
only round 6. We read the power unit for it and did not run it:

* ``final_code`` is read only by the final checks of round 7, by the
  selection at the end of round 8, and as ``code`` at ``done``.
* The loads at the ends of rounds 0 to 5 are overwritten at the end of
  round 6.
* By the end of round 6 every trial result of rounds 0 to 5 has landed, four
  steps after its issue, so ``search_code`` and with it ``lowest_code`` no
  longer change. The loads at the ends of rounds 7 and 8 therefore take the
  value that round 6 took.
* A following candidate starts at round 0 after ``done``, so its early loads
  come after ``code`` was taken.

By this reading the mutant is equivalent at every port, and no test can
catch it. Sign-off did not prove it equivalent.

Views and project checks
------------------------

* Hand-off: written, with an SDC for ``func`` at 1.25 GHz, ``func`` at
  1.125 GHz and ``shift``.
* Model check: passes at SS, TT and FF at both 800 and 889 ps, with every
  optimistic difference within 5 ps.
* LEF: outline 219.333 by 138.583 um and 408 pins, equal to 1.1's; nothing
  else differs.
* Arc comparison against 1.2's models: FAILS. 2,074 arc edges are worse by
  more than 10 ps, and 48 arcs are missing or new, all on ``scan_in[4]`` and
  ``scan_in[6]``.

  * Those two chains swapped clocks when the crossing chain moved to another
    scan port with the chain order of 2.0.
  * The largest changes are ``scan_out[11]`` clock to output, +220.5 ps at SS
    (403.6 to 624.1 ps), because chains end where their cut falls and not near
    their pins.
  * The ``rst_csr_n`` setup arc grows by +145.8 ps at SS (-12.6 to
    133.3 ps), +117.0 ps at TT and +98.2 ps at FF. This is the ``clk_csr``
    mend: the port now enables ``u_csr_gate``, whose clock arrives at the
    clock entry, well before the registers'. The port still meets its
    budget: sign-off's constraint and slack groups pass at both grades.

The 13 project checks pass:

* scan shift: 48 of 48 chain shifts, 16 chains of 372 or 373 flops;
* four-state: 9 of 9 control outputs known after the resets;
* clock report at both grades;
* Vt mix: SLVT 11.4%, LVT 12.8%, RVT 75.8% of 54,759 cells;
* idle power at both grades (table below);
* idle census: 48 registers clocked in idle, all in the wake set;
* output slew at both grades: worst ``cand_tready`` 251.0 ps against 320 ps
  (``scan_out[12]`` 167.7 ps, against 357.9 ps in the first 2.0 run);
* leakage at TT in standard cells: 141.32 uW before recovery and 114.42 uW
  after; the SRAMs draw 1,160.10 uW;
* SRAM power at both grades: 42.345 mW at 800 ps and 37.989 mW at 889 ps.

.. list-table:: Standard-cell power (mW), ``make idle-power``, same script and windows as 1.2
   :header-rows: 1

   * - clock
     - idle SS
     - idle TT
     - full load SS
     - full load TT
     - idle / load at SS
   * - 1.125 GHz, this run
     - 1.6035
     - 0.4814
     - 27.2131
     - 31.7595
     - 5.9%
   * - 1.125 GHz, first 2.0 run
     - 1.4707
     - 0.4732
     - 27.3503
     - 32.1104
     - 5.4%
   * - 1.125 GHz, 1.2
     - 1.4034
     - 0.6885
     - 27.1433
     - 32.3117
     - 5.2%
   * - 1.25 GHz, this run
     - 1.6330
     - 0.5132
     - 30.1453
     - 35.2795
     - 5.4%
   * - 1.25 GHz, first 2.0 run
     - 1.5020
     - 0.5069
     - 30.3064
     - 35.6710
     - 5.0%

Idle at SS at 1.125 GHz is within the 1.779 mW bar. It is 0.133 mW above the
first 2.0 run's figure:

* Idle power at SS is mostly leakage, and its combinational part is
  0.7999 mW.
* SLVT rose from 8.7% to 11.4% of cells.
* TT leakage after recovery rose from 102.15 to 114.42 uW.

The wake set does not change with the mends. The root gate's enable adds only
a gate on the ``rst_csr_n`` port, which is high in idle, and the census finds
the same 48 registers. We did not look for the cause of the higher SLVT share
in this run; the RTL changes touch the lane accumulator and the ``clk_csr``
gate only.

What was not run
----------------

* ``signoff run --release`` was not run on either configuration.
* The arc table for 2.0 (``make arc-table``) was not written.
* The idle split by group (``make idle-split``) was not run on this database.
