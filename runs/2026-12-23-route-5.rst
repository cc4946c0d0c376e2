Clean run of 946af14: the clock tree closes, two leaf pins miss
===============================================================

``make signoff NUM_CORES=12 SIGNOFF_JOBS=10`` ran in a fresh clone of 946af14
(the lane and power banks on their root gates alone, and the leaf split of
``runs/2026-12-23-cts-5.rst``) with an empty build folder. It took 6,555 s in
one piece, with review and bench runs sharing the machine. Every stage up to
the tree gave the same figures as the trials: 34 pins on 6 leaf nets split,
5,188 hold buffers after the tree.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 237 s
           fail slew/func/TT: 97.677 ps (at most 60), cand_write_data[125]$_DFF_P_/CLK; 2 of 5671 pins over
   SIGNOFF FAIL cloister_srp (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock_report: clk     at SS,  5395 sinks, insertion delay mean 277.4 ps, max 317.5 ps at g_cand[0].u_sram.read_pending$_DFF_P_/CLK, skew 57.0 ps
   7 passed, 0 failed

.. list-table:: Clean runs, ``clk`` at SS and clock-pin slew at TT
   :header-rows: 1

   * - figure
     - 7e38df9 (``runs/2026-12-23-route-4.rst``)
     - 946af14
   * - insertion mean / max / skew (ps), ``make clock-report``
     - 336.4 / 374.1 / 77.5
     - 277.4 / 317.5 / 57.0
   * - TT, FF mean / max (ps)
     - 262.1 / 298.0, 224.7 / 259.6
     - 215.3 / 255.7, 183.8 / 224.8
   * - clock-pin slew at TT, sign-off
     - 82.0 ps, 4 pins (lane leaves)
     - 97.7 ps, 2 pins (``cand_write_data[102]`` and ``[125]``)
   * - setup ``func`` SS / TT / FF (ps)
     - +6.6 / +131.5 / +200.2
     - +10.4 / +158.8 / +226.6
   * - hold, both modes, SS / TT / FF (ps)
     - +26.5 / +18.7 / +8.4
     - +23.0 / +15.4 / +8.3
   * - idle power at SS (TT)
     - 13.4% (9.8%)
     - 13.0% (9.8%)
   * - placed cells
     - 58,312
     - 55,389

The two slow pins
-----------------

Their leaf net ``clknet_4_14_0_cand_data_clk`` has its driver at (78.2, 71.1)
and four registers beside it, and the two others 37 um east, past an SRAM.
The tree's estimate on M6/M7 put every register of the net under 40 ps, but
the global route took the net around the SRAM on M3 and M4 (up 21.6 um, 49 um
across at y = 98 um and down again). Sign-off's TT extraction gives the net
3.5 kohm, two thirds of it in three segments, and the two far pins 97.7 ps.
35 of 432 clock nets in the route guides have runs of over 10 um below M6,
though the flow sets M6 as the lowest clock layer.

The fix
-------

The closure ECO now looks at the extracted clock slew of every register
before its own repair. Pins over 50 ps at SS get a BUFx12f at their centre,
one for each group within 15 um on a net, and the ECO routes the changed nets
again (3cae1d9). On a copy of this run's build folder only the ECO and the
final stage ran again:

.. code-block:: text

   [INFO FLW-0975] cand_write_data[102]$_DFF_P_/CLK has 100.1 ps of clock slew at the slow corner
   [INFO FLW-0975] cand_write_data[125]$_DFF_P_/CLK has 100.1 ps of clock slew at the slow corner
   [INFO FLW-0975] g_snap[3].u_sram.rd_out[62]$_DFF_P_/CLK has 51.7 ps of clock slew at the slow corner
   [INFO FLW-0974] 2 leaf buffers for 2 clock nets over 50 ps
   [INFO FLW-0970] after the ECO, func: slow setup 14.8 ps, hold 23.0 ps; fast setup 233.3 ps, hold 8.3 ps; setup TNS 0.0 ps, slew 0, capacitance 0

   signoff run --only parasitics,clocks,slack,electrical --out build/so_clocks
   PASS  clocks       16 of 16 items passed, 250 s

The clean run of 3cae1d9 (``runs/2026-12-23-route-6.rst``) carries the fix.

Not looked into
---------------

Why global routing leaves some clock runs below its lowest clock layer was not
found. The ECO step mends the result at the pins that sign-off judges, and the
tree between buffers can still take such detours, which shows in the
insertion delay only.
