Clock tree: from the stock tree to ours
=======================================

Trials on a copy of the ``lanes4`` placement (RTL snapshot of 19:51), then the
first tree on ``base``. Timing is at SS in ``func`` with the tree propagated,
one corner a session (``make report-clock``), estimated wires with the clock
on M5 unless noted.

The stock tree (the flow's own ``clock_tree_synthesis`` arguments, only
``set_wire_rc -clock -layer M5`` added) came out far over the 350 ps cap::

   [INFO CTS-0036]  inserted 111 delay buffers
   REPORT slow clk insertion mean 478.3 ps, min 430.6, max 529.0, skew 98.5 ps, 5833 registers

The tree builder balances each gated branch against the deepest one, and
pads every other branch with delay buffers to match. The deepest branch was a
root gate followed by a bank gate from synthesis over a die-wide bank (the
lanes' stage registers). Its clock left the pin on the BUFx2 that the SDC
gives every input, ran 60 um to a root buffer at the centroid of the nine gates
on ``clk`` and came back to the root gate at 134 ps. The free-running
registers then got 13 delay buffers in a row::

   clkbuf_0_clk@53 -> clkbuf_1_1__f_clk@101 -> u_lane_gate.u_cell(ICGx2)@134 -> ...
   -> _89167_(ICGx1)@387 -> ... -> g_lane[0].u_lane.sum[4]/CLK@514

Our tree (``flow/cts.tcl`` before the builder, ``flow/post_cts.tcl`` after
it) makes three changes to the top of the tree:

- Every gate on ``clk``, the five root gates with their enable NAND and
  register and the four bank gates from synthesis, stands in a row under the
  clock pin. The top level of the tree is then a few microns long and the
  root gates see the clock at 70 ps.
- Root gates become ICGx5 and bank gates ICGx3, since each drives a tree of its
  own.
- The buffers and gates are SLVT (BUFx12, BUFx16f, BUFx24 at the root).

.. list-table::
   :header-rows: 1

   * - trial
     - mean (ps)
     - max (ps)
     - skew (ps)
   * - stock tree
     - 478
     - 529
     - 98
   * - root gates moved, LVT
     - 485
     - 530
     - 93
   * - all nine gates moved, root gates ICGx5
     - 399
     - 435
     - 81
   * - and SLVT tree, bank gates ICGx3
     - 324
     - 362
     - 86

After the builder, the SRAM clock pins, taken off before it, go onto the
nearest net of their own gate's tree, with buffers beside the pin until they
are within 12 ps of the register mean (one to five BUFx4). ``clk_csr`` gets
seven buffers at its root, which brings its mean to within 6 ps of ``clk``.
Nets of the tree that drive other tree cells get a rule of double width and
spacing on M4 to M7. The SDC is then read again and repair runs at both
corners.

First tree on ``base`` (commit 8d8beb5 settings), against the first global
route:

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route 1
   * - setup WNS at SS
     - -11.1 ps
     - -1.9 ps
   * - hold WNS at FF
     - +4.6 ps
     - +8.3 ps
   * - ``clk`` insertion at SS, mean / max
     - 326.5 / 360.9 ps
     - 324.0 / 394.5 ps
   * - ``clk`` skew at SS
     - 81 ps
     - 116 ps
   * - ``clk_csr`` insertion at SS, mean
     - 320.7 ps
     - 323.5 ps
   * - port registers, farthest from the mean
     - 31.9 ps
     - 70.5 ps
   * - overflow
     -
     - 0 (21% of resources)
   * - cells, std-cell area
     - 59,578, 8,037 um2
     - 60,264, 8,104 um2

Two faults showed. The setup miss was ``rst_n`` into the SRAM root gate's
enable NAND: the port's input buffer stood by the sequencer, 80 um west of the
pin, and the reset came back east to the gate. ``trig_ready``'s reset AND had
the same fault. Those pins now take ``rst_n`` from the port through a BUFx12f
of their own at the pin (+107 ps and +6 ps in a test on the built tree). The
skew at global route came from leaf buffers left up to 38 um from their
registers, which estimated wires had hidden::

   clkbuf_3_4__f__45685_/Y (BUFx24_ASAP7_75t_SL)    9   30.8   14.4   23.7  335.7
   g_snap[0].u_sram.wd_in[37]$_DFF_P_/CLK          slew 264.7        88.0  423.7

That register is a stream port register, so it also drew nine hold buffers
on its input. Leaf buffers more than 12 um from the centre of their registers
are now moved there before legalization (41 of them).

Not checked here: the shift mode. The flow leaves ``scan_en`` free, so its
path into the SE pins of the gates under the clock entry shows about -80 ps in
the flow's own timing. Sign-off holds ``scan_en`` at 0 in ``func`` and times
``shift`` at 4 ns, so that path is not a miss there, but repair spends
its first iterations on it. Hold repair added 8,624 buffers after the tree. Where they went was not
counted. The last endpoint it worked on was a scan input (``SI``).
