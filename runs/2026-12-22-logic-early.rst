Logic checks on the clock-tree database
=======================================

To find logic problems before routing, we ran the netlist checks of
``signoff`` on the base clock-tree database (commit 9f790ac, ``-D stage=4_cts``,
4 cores). All passed::

   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  equiv        6 of 6 items passed, 45 s
   PASS  crossings    4 of 4 items passed, 46 s
   PASS  rtl          7 of 7 items passed, 166 s
   PASS  gatesim      20 of 20 items passed, 302 s
   figures: synth_cells=49755

Equivalence and the RTL match compare with ``scan_en`` held at 0, and leave
the ``scan_out`` ports out, as ``[[inserted]]`` states. The RTL match rests on
20,000 random cycles for 44 of 20,310 compare points (carry-save rows of the
lanes). Crossings take ``scan_en`` and ``scan_in`` as 0, so paths along the
chains are not searched; the chains are checked by ``make scan-shift``.

This database is not the final one: routing, its repairs and fill come
after, and the checks are run again there.
