DRC over more windows
=====================

Sign-off runs the kit's DRC deck on a fifth of the die: 62 of its 308 windows
(22 columns of 9.97 um by 14 rows of 9.90 um). Other seeds draw other
windows, so we ran the ``drc`` group on the release 1.0 database with seeds
2 to 12, each in a folder of its own, and added them to the default draw of
sign-off's own run. The database is that of a clean ``make signoff`` of 1735607, which
reproduced the release figures (SIGNOFF PASS, 28 passed).

.. code-block:: text

   signoff run signoff/cloister_srp.toml -j 3 -D results=<1.0 results> --only drc --seed N --out build/drc_1_0/seedN
   $PYTHON_EXE scripts/drc_windows.py <sign-off run> build/drc_1_0/seed2 ... build/drc_1_0/seed12

The report does not name the windows it drew. Each run keeps the clip of each
window as ``drc/windowN.gds``, so ``scripts/drc_windows.py`` places each
clip by the median box of its layers (supply rails keep their whole length in
a clip, so the union would not do) and gives each clip of a run a window of
its own, largest overlap first. Clips over an SRAM hold only a few shapes near
the window's edge, and these are placed within 2 um of it. The script fails
when a run has no report, no drc check, no window or a clip that it cannot
place, and it was seen to fail on an empty folder.

Release 1.0
-----------

Every run passed with 0 markers. Each run took about 12 minutes at three
jobs. New windows fell off quickly, which shows that the draw favours windows
with standard cells.

.. list-table:: Windows drawn on the 1.0 database
   :header-rows: 1

   * - Run
     - Markers
     - New windows
     - Covered
   * - default (sign-off's own run)
     - 0
     - 62
     - 62
   * - seed 2
     - 0
     - 44
     - 106
   * - seed 3
     - 0
     - 21
     - 127
   * - seed 4
     - 0
     - 15
     - 142
   * - seed 5
     - 0
     - 13
     - 155
   * - seed 6
     - 0
     - 4
     - 159
   * - seed 7
     - 0
     - 6
     - 165
   * - seed 8
     - 0
     - 8
     - 173
   * - seed 9
     - 0
     - 2
     - 175
   * - seed 10
     - 0
     - 3
     - 178
   * - seed 11
     - 0
     - 2
     - 180
   * - seed 12
     - 0
     - 1
     - 181

After twelve draws 181 of the 308 windows were checked. Of the 127 left, 73
are at least half covered by an SRAM, whose layout the kit leaves empty, and
42 lie in the outer columns and rows. The map below marks a window that a run
drew with ``#``, one that none drew and is at least half SRAM with ``S``,
and any other with ``.`` (row 13 at the top, column 0 at the left; SRAM
cover from the placed macros of the same database).

.. code-block:: text

   13  . . . . . . . # # # # # # # # . # . . . . .
   12  # . . . . . . # # # # # # # # # # . . . . .
   11  . . # # # # . # # # # # # # # # # . . . . .
   10  . # # # # # # # # # # # # # # # # # # # . .
    9  . # # # # # # # # # # # # # # # # # # # # #
    8  . # # # # S S # S S # # # # S # # # # # # #
    7  # # # # S S S # S S S # # # S S # S # # # .
    6  # # # # S S S # S S S # # # S # # S # # # #
    5  # # # # S S # # # S S # # # S # # S # # # #
    4  # # # # S S S # S S S # # # S # # S # # # .
    3  # # # # S S S # S S S # # S S # # S # # # #
    2  # # # # S S S # S S S # # S S # # S # # # .
    1  . . # # S S S # S S S # S S S # # S . . . .
    0  . . . # S S S # S S S . # S S # # S . . . .
       0 1 2 3 4 5 6 7 8 9 0 1 2 3 4 5 6 7 8 9 0 1

The 55 undrawn windows that are mostly standard cells are the die's corners,
the ends of the north edge beside the pins and column 21. No marker was found
in any window drawn, so nothing is listed against 1.0.

Release 1.1
-----------

The ECO database got the same eleven seeds, with the same command on the
1.1 configuration and the ECO database that ``make eco-1.1`` wrote in the
working checkout, which is the clean run's byte for byte in DEF, netlist and
chain file. The default draw is that of the clean run's sign-off. Each seed
drew the same windows as on 1.0, every run passed with 0 markers, and the
twelve draws covered the same 181 windows.

The new cells stand in nine windows: column 2 in row 13 (the four
``res_data[21:18]`` port buffers at the north-west pins), column 6 in row 10,
column 8 in rows 11 and 12, columns 9 to 11 in row 12, and columns 11 and 12
in row 13. Eight of them were drawn, each in three to seven runs. Column 2 in
row 13 was never drawn for either release, so sign-off's DRC has not run on
the port buffers of the ECO. The flow's deck, run by us on every window of
both releases, is recorded in ``2026-12-24-drc-flow-deck.rst``.
