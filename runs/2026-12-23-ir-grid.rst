Static IR drop: the grid rebuilt from the split
=================================================

The grid now ends in a dense top mesh. M8 and M9 each carry 2 um straps on a
6.25 um pitch for each rail, a third of the layer, with V8 arrays at every
crossing. The M8 straps sit 1.625 um to either side of every bump row, so each
feed point lands on a V8 array of its own rail. M7 has a strap pair every
5.4 um, and the SRAM grid keeps the core grid 1 um off each macro instead of
2 um, so the core's M5 straps reach 1 um closer to the SRAMs. The rails, the
M5 and M6 straps and the via rules below V7 are otherwise as before
(``flow/pdn.tcl``).

All runs below are sign-off's ``power`` and ``ir`` groups at SS (0.63 V, limit
18.9 mV) with the corrected SRAM additions, four threads, on the routed
database of the last full run (flow commit 749cd10). The variants rebuild the
whole grid of a copy of that database with ``pdngen -ripup`` and a trial grid
script, which leaves every signal wire as it was. Since the M9 straps move,
each variant gets its feed points from ``scripts/bump_sources.py`` on its own
copy, in a trial copy of the sign-off configuration.

Where the drop was
------------------

The last full run read 8.83% and 10.41% at TT with the old SRAM additions.
Run ``base`` is the same database under the present configuration::

   OPEN  ir           0 of 2 items passed, 443 s
           fail drop/VDD: 7.7033 % (at most 3), 48.5 mV at place7075 (138.537, 46.17)
           fail drop/VSS: 8.8395 % (at most 3), 55.7 mV at clkbuf_2_3__f__45684_ (117.774, 42.66)
   figures: power_mw=69.105

``scripts/ir_split.py`` takes a sign-off output folder and splits the worst
drop of each net by layer. Sign-off's ``ir/NET.current.csv`` gives the current
in every resistor of the solver but not its direction, so the script rebuilds
each resistance from the strap widths and via cut counts of
``layout/final.def``. The drop at each node is then the shortest path from a
feed point with current times resistance as the length, and the split follows
the largest current from the worst cell up to its feed. Before it prints, the
script compares its drop at every cell with sign-off's ``NET.voltage.csv``. In
``base`` the worst 1% of cells agree within 8.7% (VDD) and 5.7% (VSS) of the
worst drop. A missing or unreadable input stops it, as on a copy of the ``B``
output with ``VDD.current.csv`` removed and with one row cut short::

   ir_split: FAIL: build/grid/bad_missing/ir/VDD.current.csv is missing
   ir_split: FAIL: build/grid/bad_malformed/ir/VDD.current.csv:1001: cannot read 'M1,2.0700,89.3700,M1,2.2860'

Both exit with status 1.

.. list-table:: Worst drop by part, mV (``ir_split.py``)
   :header-rows: 1

   * - part
     - VDD ``base``
     - VSS ``base``
     - VDD ``B``
     - VSS ``B``
   * - M9 from the feed point
     - 23.8
     - 31.5
     - 1.1
     - 1.3
   * - M8
     - 6.8
     - 2.1
     - 2.1
     - 0.9
   * - V7 and V8
     - 1.5
     - 0.5
     - 0.4
     - 0.2
   * - M5 to M7 with V5 and V6
     - 11.4
     - 12.7
     - 5.0
     - 5.2
   * - stacks down to M2
     - 0.9
     - 0.8
     - 1.7
     - 0.9
   * - M1 and M2 rails
     - 4.6
     - 6.4
     - 2.2
     - 3.6
   * - sum (rebuilt)
     - 48.8
     - 53.9
     - 12.4
     - 12.0
   * - sign-off
     - 48.5
     - 55.7
     - 13.6
     - 13.9

Half the drop or more lay in M9 between the feed point and the first M8
crossing. ``bump_sources.py`` puts each feed on the nearest M9 strap of its net
at the bump's height, and with M8 on a 21.6 um pitch the nearest VDD crossing
was about 4 um away. All of that bump's 22.7 mA ran this stretch on one 1.6 um
strap at 0.4 ohm a square (``M9 (116.97, 29.42) to (116.45, 25.75) 23.76 mV``
on the ``--path`` listing). The M8 and M7 shares came from the same sparse
mesh, since current ran up to 16 um along a 0.544 um M7 strap to reach an M8
strap. The worst VDD cells sat in the first row above the short station column
S4, whose rail ran 17 um to its nearest M5 stack, because the 2 um halo of the
SRAM grid removed the core M5 straps down to exactly that rail. The rail at
y = 46.17 um has no V2 stack between x = 123 and 140 um in ``base`` and three
in ``B``. The worst VSS
cells were the SRAM clock buffers in the channel between the S2/S3 column and
S4. At 10% of the worst drop, 12,520 VDD cells lay in the lane field just
above the macro row and 6,422 VSS cells in the SRAM channels.

Variants
--------

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - VDD
     - VSS
   * - ``base``
     - as run: M8 and M9 1.6 um at 21.6 um, M7 at 10.8 um, SRAM halo 2 um
     - 7.70% (48.5 mV)
     - 8.84% (55.7 mV)
   * - ``A``
     - M8 and M9 2 um at 6.25 um, aligned to the bump rows
     - 2.91% (18.3 mV)
     - 2.38% (15.0 mV)
   * - ``C``
     - ``A`` with an SRAM halo of 1 um
     - 2.36% (14.9 mV)
     - 2.39% (15.1 mV)
   * - ``B``
     - ``C`` with M7 at 5.4 um (``flow/pdn.tcl``)
     - 2.16% (13.6 mV)
     - 2.21% (13.9 mV)

Sign-off's lines for ``B``::

   PASS  ir           2 of 2 items passed, 493 s
   drop/VDD: 2.1622 % (at most 3), 13.6 mV at clkbuf_0_g_cand[0].u_sram.clk (115.02, 45.09)
   drop/VSS: 2.2057 % (at most 3), 13.9 mV at clkbuf_2_3__f__45684_ (117.774, 42.66)
   figures: power_mw=69.115

Power is 69.1 mW in all four runs, 38.2 mW of it in the SRAMs. ``A`` took the
feed and top-mesh parts down to about 3 mV but still left the VDD cells above
S4 at 2.91%, 0.6 mV under the limit, with the rail and M7 parts of the split
as before. The halo of ``C`` gives that rail its stacks, and the denser M7 of
``B`` takes another 1.2 to 1.3 mV off each rail. The worst cells of both rails
are now SRAM clock buffers in the channel between S2/S3 and S4, and the
largest parts left are M7 (about 2.7 mV) and the M2 rails to the channel's M5
straps. ``C`` is the fallback should the M7 straps trouble detailed routing.

``C`` was run last, from a clone of commit a4df201, because by then the
working tree's testbench had moved on and the old netlist failed its workload
(``trig_ready high while the configuration is in reset``). The committed
testbench passed it, and power came out the same, 69.113 mW.

For ``A``, ``B`` and ``C`` the rebuilt resistances agree with sign-off's cell drops
only within 22 to 28% of the worst drop, although the worst drop itself comes
out 1 to 3 mV low. The difference is spread over the die rather than local, so
the split of those runs shows where the drop lies but not each part to
better than about 2 mV. The script fails above 30%.

Routability
-----------

M8 and M9 carry no signal, and the V7 arrays land on M7 straps that already
existed, so ``A`` changes no routing resource. ``B`` doubles the M7 straps and
lengthens the M5 straps near the SRAMs by 1 um. It was first taken from the
floorplan as variant ``gridB`` with the project's ``flow/pdn.tcl`` (``make
global-route WORK_HOME=build/grid/pd FLOW_VARIANT=gridB NUM_CORES=4`` on the
working tree of 07:37). Synthesis, floorplan and placement ran, but the clock
tree stage stopped in the flow's hold repair, on a cell that the scan
stitching of that working tree adds::

   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'scan_lockup_latch/Q'.
   Error: cts.tcl, 90 RSZ-3009

That stop has nothing to do with the grid, so the grid was judged on the last
full run's clock tree database instead (``4_cts.odb`` of 749cd10), whose
placement the new straps do not change. Its grid was rebuilt with
``flow/pdn.tcl`` as above, and the flow's global route step ran on it at four
threads (variant ``gridB_cts``) up to its first congestion report. The step's
later repairs were not run.

.. list-table:: Global route, before (last full run) and with the new grid
   :header-rows: 1

   * - layer
     - resources before
     - usage before
     - resources ``gridB_cts``
     - usage ``gridB_cts``
   * - M5
     - 622,654
     - 9.87%
     - 622,380
     - 9.68%
   * - M7
     - 500,689
     - 2.52%
     - 441,869
     - 2.70%
   * - all
     - 3,464,047
     - 20.09%
     - 3,404,353
     - 20.46%

The overflow is 0 on every layer, as before. M7 loses 12% of its resources to
the doubled straps and stays below 3% used.

DRC
---

Sign-off's ``drc`` group ran on GDS streamed from the ``A`` and ``B`` copies
(the flow's ``do-gds``), four threads, on 62 of the 308 windows::

   A:  PASS  drc          3 of 3 items passed, 731 s
   B:  FAIL  drc          3 of 5 items passed, 495 s
           fail rule/M7.AUX.3: 3 of 'M7 may not bend' at (31.32, 85.48) ...; stock blocks have none
           fail rule/M7.S.1: 8 of 'Min. horizontal spacing between M7 : 32nm' at (139.33, 69.58) ...; stock blocks have none

The top mesh, V7 and V8 are clean in ``A``. The M8.S.8 and M9.S.8 markers of
the last full run (5 and 10, the old rails stood 0.8 um apart) are gone, and
V7.M8.AUX.2, a class that stock blocks break too, rose from 8,102 to 31,250
markers with the number of V7 arrays. The new V7 and V8 arrays keep the cut
pitches of 78 nm and 114 nm, and the rails of M8 and M9 now stand 1 um and
1.25 um apart, which meets the 1 um that the technology LEF asks between wires
over 1 um wide. 2 um is M8's widest wire.

Every marker of ``B`` beyond ``A`` is a signal wire of the old routing that
the added M7 straps now touch. The M7.S.1 pairs lie on the edges of the new
straps at x = 30.78, 73.95 and 139.33 um, next to signal wires at 30.736,
73.936 and 139.344 um (centres, from the last full run's DEF), and the
M7.AUX.3 bends at 31.3 to 31.6 um are where one of those wires merges with a
strap. The router sees the straps in a real run, so these markers say nothing
about the grid, but the M7 straps have not been through detailed routing and
a DRC run yet.

What is left
------------

- The feed points in ``signoff/cloister_srp.toml`` are generated from the
  floorplan and must be generated again for this grid. On the floorplan of
  ``gridB`` the script gives::

     sources.VDD = [["M9", 23.802, 25.0], ["M9", 23.802, 125.0], ["M9", 73.802, 75.0], ["M9", 123.802, 25.0], ["M9", 123.802, 125.0], ["M9", 173.802, 75.0]]
     sources.VSS = [["M9", 27.052, 75.0], ["M9", 77.052, 25.0], ["M9", 77.052, 125.0], ["M9", 127.052, 75.0], ["M9", 177.052, 25.0], ["M9", 177.052, 125.0]]

  Of the old lines, six of the twelve points would fall beside their net's
  new M9 straps.
- The figures above rest on the old routed database, its cells and its
  activity. The rebuild with the new clock structure moves the SRAM clock
  buffers, which are the worst cells now, so the drop has to be read again on
  its own sign-off run. The margin is about 5 mV on each rail.
- Detailed routing was not run on the new grid.
- The drop is static. Current density is not judged, and the SRAM figures
  rest on the fakeram views, so they are estimates.
