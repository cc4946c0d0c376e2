Scan chains ordered by clock branch
===================================

The hold repair in ``shift`` (``flow/post_cts.tcl``) put 5,121 buffers into
release 1.2, most of them in the rows of the lane and SRAM port registers,
which the 1.25 GHz grade needs for its own repair. The chains were cut in 16
horizontal bands across the whole core, so a chain ran through the flops of
every clock gate in its band. This record finds where the 5,121 went, orders
the chains by clock branch, and counts again at the tree stage.

Where the buffers of 1.2 went
-----------------------------

The count is the shift pass of the 1.2 clean run's tree stage (the clean run
of b9ecf66, ``4_1_cts.log``)::

   [INFO RSZ-0046] Found 2356 endpoints with hold violations.
       final |       0 |    5121 |            0 |    +2.3% |  15.002 |   0.000 | g_lane[0].u_lane.stage4_stream[35]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 5121 hold buffers.

The functional pass after it added 13 more. The repair aims at 15 ps of hold
slack (``HOLD_SLACK_MARGIN``).

We took that run's ``4_1_cts.odb``, removed its 5,134 ``hold*`` buffers
(``remove_buffers``), and timed it in a scratch OpenROAD session as the flow
does at this stage: both flow corners, ``constraints/shift.sdc`` with
``scan_en`` free, propagated clocks, wires estimated from placement with the
tree on M6 and M7. Each SI pin was traced back to the flop that drives it,
and each flop forward from its clock pin to its branch, the nearest clock gate
above it (or the clock port). Then we followed each removed buffer's fanout
to the endpoints that had failed 15 ps before repair.

.. list-table:: Scan hops of 1.2 before hold repair (worst of SS and FF)
   :header-rows: 1

   * - hop
     - hops
     - below 15 ps
     - below 0 ps
     - median slack (ps)
     - worst slack (ps)
   * - both flops on one leaf net
     - 3,139
     - 55
     - 0
     - 19.6
     - 13.0
   * - one branch, two leaf nets
     - 1,660
     - 476
     - 13
     - 18.5
     - -9.0
   * - two branches
     - 863
     - 629
     - 338
     - 4.3
     - -53.8
   * - from a ``scan_in`` port
     - 16
     - 16
     - 14
     - -33.2
     - -41.9

Only 863 of the 5,679 hops cross between branches, but three in four of them
fail. A hop across branches loses the skew between the two branches and the
5% derate on both clock paths from the port. For example, at FF
``cand_write_data[120]`` (below ``u_cand_data_gate``, clock at 153.5 ps) feeds
``entry_stream[134]`` (below ``u_lane_gate``, 218.9 ps) and misses by
43.5 ps, with only 7.1 ps given back as reconvergence pessimism. Within one
branch the same pair of leaf nets shares the path down to the last level,
and the pessimism given back is about 19 ps.

The hops are not the larger part, though. Of the 5,134 buffers removed, about
2,140 lead to a failing SI pin (1,160 to SI pins alone, about 980 on nets
shared with functional paths). The remaining 2,900 serve functional paths that
the shift pass times as well: ``clk_csr`` to ``clk`` transfers in the register
file (246 endpoints, median -44.4 ps, because of the 58 ps window between the
clocks), input ports whose 0 ps minimum delay counts from the clock's mean
arrival, short ``clk`` to ``clk`` paths, and the SRAM inputs. Timed with
``constraints/func.sdc`` and ``scan_en`` at 0, the same 2,360 endpoints fall
below 15 ps with the same slacks, since hold sees the same edges, uncertainty
and derates in both modes. The shift pass only comes first, so the functional
pass would add these buffers if it did not.

Fix
---

``flow/scan_stitch.tcl`` now groups the scan flops by the net that clocks them
after global placement, which is a clock gate's output or the port itself. It
lays each branch out in horizontal strips, run west and east in turn. It then
strings the branches into one sequence, each as one run, taking next the
branch whose end lies nearest. The ``clk_csr`` branches come first, from the
north-east corner. The sequence is cut into 16 chains of equal length, so a
chain changes branch only where a run ends inside it. The first chain holds
every ``clk_csr`` flop and then ``clk`` flops behind the lock-up latch and its
eight delay buffers, as before. Chains are numbered from north to south by
their centre. The chain file keeps its format.

On the 800 ps placement the stitcher reports::

   [INFO FLW-0927] 4 clk_csr and 16 clk branches, 19 scan hops between branches
   [INFO FLW-0925] Stitched 16 scan chains

Runs
----

Both runs are the main line at f80e8f5 at 800 ps, with the same synthesized
netlist and floorplan (equal ``1_2_yosys.v`` and ``2_floorplan.odb``) and the
same tree stage. ``g800a`` (8 threads) has the band order. ``scan`` (3
threads) has the order by branch, from this commit's stitcher:

.. code-block:: text

   make cts FLOW_VARIANT=scan NUM_CORES=3

The first attempt stopped at the tree stage in the SRAM tap step of
``flow/post_cts.tcl`` (``can't use empty string as operand of "/"`` after
``g_snap[2]``), and ``g800a`` stopped in the same step. f80e8f5 mends it, and
the stage was run again on the same placement.

.. list-table:: Hold repair at the tree stage
   :header-rows: 1

   * - figure
     - 1.2 (clean run of b9ecf66, 889 ps)
     - ``g800a`` (800 ps, bands)
     - ``scan`` (800 ps, by branch)
   * - endpoints failing at the start of the shift pass
     - 2,356
     - 2,192
     - 1,743
   * - hold buffers of the shift pass
     - 5,121
     - 5,061
     - 4,278
   * - hold buffers of the functional pass
     - 13
     - 33
     - 36
   * - area added by the shift pass
     - +2.3%
     - +2.2%
     - +1.9%
   * - setup WNS after the functional pass, SS (ps)
     - +10.4 (889 ps)
     - -10.5
     - -9.3
   * - chain lengths
     - 354 to 355
     - 354 to 355
     - 354 to 355
   * - crossing chain
     - chain 4, 355 flops
     - chain 4, 355 flops, 47 branch changes
     - chain 3, 354 flops (285 ``clk_csr``, latch, 69 ``clk``), 4 branch changes
   * - hops between branches
     - 863
     - 878
     - 19
   * - chain wire between flops / to the scan ports, placed (um)
     - not measured
     - 26,441 / 1,134
     - 24,057 / 3,334

The wire figures are Manhattan distances between cell origins in each run's
``4_1_cts.odb``. The shorter runs within one branch give back what the longer
wires to the scan ports cost, because a chain now ends wherever the cut falls
instead of at the east edge.

What remains
------------

The same removal and timing on both 800 ps databases, with every removed
buffer followed to the endpoints that it serves:

.. list-table:: Hold buffers by the failing endpoints that they lead to
   :header-rows: 1

   * - endpoints served
     - ``g800a``
     - ``scan``
   * - SI pins only
     - 1,305
     - 594
   * - SI pins and functional endpoints
     - 821
     - 280
   * - ``clk_csr`` to ``clk`` transfers only
     - 1,181
     - 1,114
   * - input ports only
     - 648
     - 842
   * - ``clk`` to ``clk`` paths only
     - 369
     - 644
   * - SRAM inputs only
     - 506
     - 466
   * - other functional endpoints
     - 192
     - 285
   * - no failing endpoint (moved by other buffers)
     - 70
     - 84

Three quarters of what remains, about 3,350 buffers, serve functional hold,
which ``func`` needs as well. Buffers that ``g800a`` shared between an SI pin
and a ``clk`` to ``clk`` path now serve that path alone, which is why that row
grows. The SI pins keep about 870 buffers, nearly all for hops within one
branch between two leaf nets (566 of 1,990 such hops fail before repair, the
worst by 6.9 ps). Leaf buffers of one branch differ by up to about 30 ps at FF
(``clkbuf_leaf_4`` 28.1 ps against ``clkbuf_leaf_5`` 53.7 ps below
``u_lane_gate`` in 1.2), and the leaf nets are made by the tree builder after
the chains are stitched. Only 10 of the 18 hops left between branches fail.

Checks
------

On ``4_cts.odb`` of the ``scan`` run:

- ``make check-floorplan``: 16 chains of 354 to 355 flops, 0.3% apart, chain 3
  on ``clk_csr`` then ``clk`` with 285 and 69 flops either side of
  ``scan_lockup_latch`` and 8 buffers behind it, 0 failures.
- ``scripts/scan_shift.py``: 48 of 48 chain shifts end to end (``clk_csr`` at
  -50, 0 and +50 ps), 5,679 flops.
- The crossing, timed as above with the repaired buffers in place:
  ``threshold_shadow[26]`` SI hold +33.1 ps at FF and setup +308.3 ps at SS in
  ``func`` at 800 ps, hold +2,033.1 ps in ``shift``.

Bad inputs:

- ``tests/cases/scan_crossing_no_latch.tcl`` on that database:
  ``check_floorplan`` fails (chain 3 crosses without exactly one lock-up
  latch), and ``scan_shift.py`` fails (chain 3 at ``clk_csr`` -50 ps, 207
  wrong bits from edge 355).
- ``tests/cases/scan_crossing_reversed.tcl``: ``check_floorplan`` fails
  (chain 3 runs on ``clk`` then ``clk_csr``, no crossing chain).
- The stitcher with 24 chains on the ``g800a`` skip-IO placement stops with
  ``[ERROR FLW-0926] 285 clk_csr flops do not fit one chain of 236``.

Not checked
-----------

Nothing here is routed, extracted or signed off. The counts are the flow's
own, with estimated wires. The tables of hops and buffers come from scratch
sessions that are not in the repository, and a buffer's fanout was followed
through logic to the first register, latch, gate or SRAM pin. The ``g800a``
and ``scan`` placements ran at different thread counts. Sign-off's hold in
``shift`` with ``scan_en`` held at 1 was not run, and neither was the scan
shift simulation on a routed netlist.
