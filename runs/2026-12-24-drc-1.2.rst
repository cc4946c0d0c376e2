DRC of release 1.2 over more windows and with the flow's deck on every window
============================================================================

Sign-off's ``drc`` check runs the kit's deck on 62 of the die's 308 windows a
run, and the clean run of release 1.2 drew only its default 62
(``2026-12-24-clean-run-1.2.rst``). As for 1.0 and 1.1
(``2026-12-24-drc-seeds.rst``, ``2026-12-24-drc-flow-deck.rst``), we drew
eleven more samples with other seeds and ran the flow's KLayout deck on every
window of the 1.2 GDS ourselves. Nothing in the design, the flow or the
release changed.

Inputs: the final database and GDS of the clean run of b9ecf66, in the
checkout of 34a8285 that ran ``--release`` (its ``build`` holds that run).

More draws of sign-off's drc
----------------------------

.. code-block:: text

   signoff run signoff/cloister_srp.toml -j 3 --only drc --seed N --out <folder>/seedN     # N = 2 to 12, four at a time
   $PYTHON_EXE scripts/drc_windows.py <clean run>/signoff/cloister_srp <folder>/seed2 ... <folder>/seed12 --json <folder>/windows.json

Every run passed (``PASS drc 3 of 3 items``, 0 markers) in 762 to 824 s.

.. list-table:: Windows drawn on the 1.2 database
   :header-rows: 1

   * - run
     - markers
     - new windows
     - covered
   * - default (the clean run's sign-off)
     - 0
     - 62
     - 62
   * - seed 2
     - 0
     - 43
     - 105
   * - seed 3
     - 0
     - 26
     - 131
   * - seed 4
     - 0
     - 15
     - 146
   * - seed 5
     - 0
     - 12
     - 158
   * - seed 6
     - 0
     - 2
     - 160
   * - seed 7
     - 0
     - 6
     - 166
   * - seed 8
     - 0
     - 6
     - 172
   * - seed 9
     - 0
     - 3
     - 175
   * - seed 10
     - 0
     - 4
     - 179
   * - seed 11
     - 0
     - 6
     - 185
   * - seed 12
     - 0
     - 0
     - 185

185 of 308 windows were drawn, all with 0 markers (1.0 and 1.1: 181). The
123 never drawn are again mostly SRAM and the die's edges and corners (as
column,row, runs of rows condensed with "to"):

.. code-block:: text

   0,0 0,1 0,10 0,11 0,13 1,0 1,1 1,11 1,12 1,13 2,0 2,12 2,13 3,12 3,13 4,0 to 4,7 4,12 4,13
   5,0 to 5,8 5,12 5,13 6,0 to 6,4 6,6 6,7 6,8 6,11 6,13 8,0 to 8,3 8,5 to 8,8 9,0 to 9,8
   10,0 to 10,8 11,0 12,1 13,0 to 13,3 14,0 to 14,8 15,2 15,7 15,13 17,0 to 17,7 17,11 17,12 17,13
   18,0 18,6 18,11 18,12 18,13 19,0 19,1 19,11 19,12 19,13 20,0 20,1 20,11 20,12 20,13
   21,0 21,1 21,4 21,10 21,11 21,12 21,13

The flow's deck on every window
-------------------------------

.. code-block:: text

   $PYTHON_EXE scripts/drc_clip.py --gds <clean run>/base/6_final.gds --all -j 12 --json <folder>/die.json --out <folder>/die
   $PYTHON_EXE scripts/drc_rules.py <folder>/die.json <folder>/windows.json

The 308 deck runs took 1,562 s at 12 jobs. 1.2 is a new layout, so no
earlier GDS was given and every marker counts: ``drc_clip.py`` fails, as it is
written to, with 55,883 markers.

.. code-block:: text

   drc_clip: FAIL 55883 marker(s) counted in 308 window(s)
   drc_rules: 185 windows drawn by sign-off, 123 never drawn
   drc_rules: PASS every marker is of a rule that sign-off passed in a drawn window

.. list-table:: Markers of the flow's deck by rule, 1.2 against 1.1 (all 308 windows)
   :header-rows: 1

   * - rule
     - 1.2
     - 1.1
   * - V7.M8.AUX.2
     - 44,704
     - 44,093
   * - V6.M7.AUX.2
     - 6,205
     - 6,041
   * - V1.S.4
     - 1,147
     - 1,097
   * - M4.S.5
     - 1,044
     - 1,000
   * - M1.S.2 (the deck gives it an empty name)
     - 905
     - 885
   * - V5.M6.AUX.2
     - 486
     - 497
   * - LIG.S.4-5
     - 399
     - 377
   * - V4.M5.AUX.2
     - 280
     - 268
   * - ACTIVE.LUP.1
     - 144
     - 144
   * - M1.S.6
     - 108
     - 108
   * - M5.S.5
     - 108
     - 100
   * - V2.M3.AUX.2
     - 92
     - 95
   * - LIG.LISD.S.7
     - 88
     - 102
   * - GATE.S.1
     - 77
     - 55
   * - V0.S.1
     - 35
     - 34
   * - M4.S.3
     - 34
     - 52
   * - GATE.ACTIVE.S.4
     - 18
     - 11
   * - M4.S.4
     - 8
     - 22
   * - M1.S.4-5
     - 1
     - 1

The deck marks the same 19 rules on 1.2 as on 1.1, in about the same numbers,
and marks each of them in windows that sign-off drew and passed with 0
markers. So no marker on 1.2 is of a rule that sign-off was seen to count.

What this does not show
-----------------------

- Which rules sign-off counts. The sort rests on sign-off having passed the
  drawn windows while the deck marks these rules there, and on our windows
  lining up with sign-off's clips (``scripts/drc_windows.py`` places each
  clip by its shapes).
- M1.S.4-5 rests on a single marker, at (126.52, 87.07) um inside window
  12,8, about 2 um from the window's top edge; on 1.1 the rule also had one.
- The 123 windows never drawn have had no sign-off DRC on 1.2; the flow's
  deck, which is not sign-off, is all that has run there.
- This is no sign-off and no LVS: the kit has no LVS deck.
