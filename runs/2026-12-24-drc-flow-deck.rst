The flow's DRC deck on every window of both releases
====================================================

Sign-off's ``drc`` check runs the flow's KLayout deck on a draw of windows
and does not count the rules that stock blocks break. Twelve draws covered
181 of the die's 308 windows on each release (``2026-12-24-drc-seeds.rst``),
and the 127 windows never drawn include column 2 in row 13, where the ECO
put its four ``res_data[21:18]`` port buffers. To reach every window, we ran
the same deck ourselves on each window of the 1.1 GDS and of the 1.0 GDS and
compared the two. This is an own check beside sign-off, not a sign-off: it
cannot say which rules sign-off counts, so it leans on the windows that
sign-off drew and passed.

Commands and inputs
-------------------

The GDS files are those of the clean run of c608834
(``2026-12-24-clean-run-c608834.rst``).

.. code-block:: text

   $PYTHON_EXE scripts/drc_clip.py --gds <release_1_1>/6_final.gds --before <base>/6_final.gds \
       --all -j 12 --json build/drc_clip/die.json --out build/drc_clip/die
   $PYTHON_EXE scripts/drc_rules.py build/drc_clip/die.json build/drc_1_1/windows.json

``scripts/drc_clip.py`` clips each GDS to each window of about 10 um with a
2 um margin, runs ``platforms/asap7/drc/asap7.lydrc`` of the flow on each
clip, and maps every marker into the die's coordinates (the deck reports
hierarchically, so a marker inside a cell comes in that cell's coordinates
with the cell's placements). A marker touching the window counts; markers in
the margin come from the cut and are left out. A marker of 1.1 is new when
1.0 has no marker of its rule at its place and the two layouts differ within
0.2 um of it. ``scripts/drc_rules.py`` then sorts the rules by whether the
deck marks them in a window that sign-off drew: sign-off passed each drawn
window with 0 markers, so a rule marked there is one that sign-off does not
count.

The 616 deck runs took 2,635 s at 12 jobs, with little else on the machine.
The first comparison took only the place of each marker, and called 1,359
markers new, in windows where the two layouts are equal: the deck had
reported the same marker in another cell and shape. With the layout
difference added to the rule, the judgement was run again on the same
reports (``--reuse``, 349 s).

Results
-------

.. code-block:: text

   drc_clip: the layout differs from the earlier GDS in 54 of 308 window(s)
   drc_clip: FAIL 130 marker(s) counted in 308 window(s)
   drc_rules: 181 windows drawn by sign-off, 127 never drawn
   drc_rules: PASS every marker is of a rule that sign-off passed in a drawn window

- 54,982 markers of the deck touch the windows of 1.1 and 54,829 those of
  1.0, of 19 rules. Most are the via rules V6.M7.AUX.2 and V7.M8.AUX.2 in
  the grid's via arrays (6,041 and 44,093 on 1.1).
- Every one of the 19 rules is also marked in windows that sign-off drew and
  passed, so no marker of either release, in any of the 308 windows, is of a
  rule that sign-off was seen to count. Nothing is listed against 1.0.
- 130 markers of 1.1 are new, in 16 windows around the ECO. ``drc_clip.py``
  fails on them, as it is written to; ``drc_rules.py`` places every one of
  them in a rule that sign-off passed in a drawn window:

.. list-table:: New markers of 1.1, by rule
   :header-rows: 1

   * - Rule
     - New in drawn windows
     - New in windows never drawn
   * - M4.S.5 (parallel run of M4 on adjacent tracks)
     - 80
     - 2 (column 2, row 13)
   * - V1.S.4
     - 23
     - 0
   * - M1.S.2 (the deck gives this rule an empty name)
     - 7
     - 0
   * - LIG.LISD.S.7
     - 2
     - 4 (column 2, row 13)
   * - LIG.S.4-5
     - 4
     - 0
   * - V5.M6.AUX.2
     - 3
     - 0
   * - V0.S.1
     - 1
     - 1 (column 2, row 13)
   * - M1.S.6, M4.S.3, M4.S.4
     - 1 each
     - 0

Column 2, row 13, the window of the four port buffers: 224 markers on 1.1
and 222 on 1.0, 7 of them new. The four LIG.LISD.S.7 markers and the V0.S.1
marker lie inside one of the new buffers (x 22.30 to 22.36 um) and repeat,
0.216 um to the west, the same markers inside its neighbour in 1.0, so they
belong to the kit's cell layout. The two M4.S.5 markers sit on the new
wiring to the pins (x 22.02 um, y 137.3 um), beside two of the same rule
that 1.0 has at x 22.41 um.

Checks of the checks
--------------------

- ``drc_clip.py`` on a copy of the 1.0 GDS with a 10 nm wide M2 shape added
  in column 2, row 13, against the 1.0 GDS: two M2.W.1 markers new, FAIL
  (status 1). Its first version failed on a report it could not find (a
  relative path), and it fails on a missing deck, GDS or tool, a deck that
  stops or runs over 30 minutes, an empty clip and a marker it cannot read.
- ``drc_rules.py`` on a copy of ``die.json`` with an M2.W.1 marker added in
  column 2, row 13: "undecided", FAIL 1 marker (status 1); on a missing
  file, FAIL.

What this does not show
-----------------------

- Which rules sign-off counts. The sort rests on sign-off having passed the
  drawn windows while the deck marks these rules there; a rule that sign-off
  counts only in some contexts could hide behind that.
- Markers at window edges: a marker in the 2 um margin is not counted, and
  so is judged only in the neighbouring window's run.
- ``drc_rules.py`` sorts 1.1's markers. The 54,829 markers of 1.0, read from
  the same reports with the same window test, are of the same 19 rules and
  no other, so the sort holds for 1.0 too; this was counted by a one-off
  read of the reports, not by a committed script.
