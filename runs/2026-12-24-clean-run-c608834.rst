Clean sign-off of c608834: 1.0 and the 1.1 ECO with every project check
=========================================================================

The clean run of fdb0b72 (``2026-12-24-release-1.1.rst``) signed off both
configurations, but its 1.1 idle-power check failed to build its testbench,
and the fix (4cff762) was seen only in a rerun of that one check. This run
repeats the whole sign-off on a commit that holds the fix.

.. code-block:: text

   git clone <repository> run9 && cd run9 && git checkout c608834
   # the locked limits copied in beside it; the build folder an empty folder of its own
   make signoff NUM_CORES=12 SIGNOFF_JOBS=10

It ran in one piece from 03:53:27 to 06:23:06, 8,979 s (150 minutes), with
exit status 0. The 1.1 verdict came at 05:58, 125 minutes in. The machine
was shared: all through the run a KLayout run of the flow's DRC deck on the
whole die (stopped unfinished after the run), and for most of it three
window jobs of ``2026-12-24-drc-flow-deck.rst``, ran beside it at low
priority, so the time is not that of a free machine (the run of fdb0b72 took 8,477 s beside other
jobs).

.. code-block:: text

   SIGNOFF PASS cloister_srp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cloister_srp_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Project checks
--------------

All of them passed, on both databases, in this one run:

.. code-block:: text

   1.0 (make project-checks): 7 passed, 0 failed
   1.0 hand-off: model_check PASS at SS, TT and FF (5.0 ps on every optimistic difference)
   1.1 (checks-1.1): 6 passed, 0 failed
       scan_shift PASS, four_state PASS, clock report, vt_mix PASS,
       idle_power: idle standard-cell power is 13.0% of full load at SS (9.8% at TT), against at most 15%; PASS
       leakage at TT: 71.17 uW in standard cells, 1160.10 uW in the SRAMs
   1.1 hand-off: model_check PASS at SS, TT and FF; sram_power PASS
   lef-compare: the 1.1 LEF is the 1.0 LEF, byte for byte

The release bars on the 1.1 configuration passed in the same clone after
the run (see the end of this record).

Same results as the run of fdb0b72
----------------------------------

Between fdb0b72 and c608834 only the idle-power script, documents and run
records changed, so no stage of either release was built differently:

- ``signoff run --record`` wrote the same figures to ``runs/signoff.csv`` for
  both configurations; the file did not change.
- The 1.0 final DEF and the 1.1 DEF, netlist and chain file are byte for byte
  those of the run of fdb0b72. The GDS files of both releases differ only in
  the dates of the library and of each structure (all other bytes equal,
  with those dates set to zero).
- The project checks gave the same figures.

The figures of 1.1 in the README and in ``doc/integration.rst`` are
therefore those of both runs; the frozen figures and the before-and-after
table of ``2026-12-24-release-1.1.rst`` stand as they are:

- frozen: 54 cells added, 4 removed (the ``res_data[21:18]`` tie cells),
  0 resized, 0 moved, 521 nets routed again (the stage counts 616);
- setup ``func`` SS +10.4, TT +158.7, FF +226.5 ps; ``shift`` SS +1,389.8,
  TT +1,588.4, FF +1,694.6 ps; TNS 0 everywhere; hold in both modes SS
  +23.2, TT +15.6, FF +8.4 ps;
- ``clk`` insertion mean / max / skew SS 277.5 / 317.6 / 57.1, TT 215.3 /
  255.8 / 56.3, FF 183.9 / 224.8 / 58.8 ps; ``clk_csr`` SS 291.9 / 304.1 /
  15.5, TT 219.4 / 228.4 / 12.2, FF 178.2 / 185.6 / 10.4 ps;
- IR drop at SS VDD 2.09% (13.2 mV), VSS 2.12% (13.4 mV) at 65.97 mW;
- Vt mix SLVT 4.3%, LVT 10.9%, RVT 84.8% of 55,441 cells;
- idle power 13.0% at SS, 9.8% at TT; leakage at TT 71.17 uW standard cells,
  1,160.10 uW SRAMs.

Release bars
------------

``signoff run signoff/cloister_srp_1_1.toml --release -j 10 --out
build/release_1_1_signoff`` in the same clone, on the run's ECO database,
right after the run:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cloister_srp_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 751 s, beside the DRC window jobs.
