Release 1.0
===========

Release 1.0 is the database of the clean ``make signoff`` of 3cae1d9
(``runs/2026-12-23-route-6.rst``). The release bars were run on it from a
checkout of 4bf97cf, which adds the narrowed bench check, the sequencer unit
bench and the records to 3cae1d9 and leaves every flow input unchanged:

.. code-block:: text

   signoff run signoff/cloister_srp.toml --release -j 10 --out build/release_signoff
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        14 of 14 items passed, 106 s
   PASS  clocks       16 of 16 items passed, 225 s
   PASS  mutants      2 of 2 items passed, 533 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cloister_srp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 539 s. ``record`` compared the run's main figures with
``runs/signoff.csv`` of the release run, and ``bench`` ran the narrowed
``res_data`` check of ``runs/2026-12-23-bench-lanes.rst``. The DRC deck ran
on 62 of the die's 308 windows. No pending row is open.

The hand-off views of the release are those that ``make handoff`` wrote in
the release run. ``make model-check`` passed at SS, TT and FF, and the LEF and
the six Liberty models load under an empty top
(``runs/2026-12-23-handoff-3.rst``). The release is named by its commit, 1735607, which adds this record. The repository holds no release tag.
