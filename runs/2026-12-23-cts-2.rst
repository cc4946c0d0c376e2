Clock tree on the corrected floorplan: insertion
=================================================

Trials on copies of the ``base`` placement of commit b05b583 (candidate columns
C0, C2 west and C1, C3 east, gaps in the station stacks), run through the clock
tree stage at four threads. Figures are at SS in ``func`` with estimated wires
and the clock on M5 (``make report-clock``, one corner a session).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - ``clk`` mean / min / max (ps)
     - skew (ps)
     - setup WNS (ps)
     - result
   * - ``t1``
     - flow as committed (09a8673)
     - 352.6 / 304.8 / 393.1
     - 88.3
     - +0.2
     - kept
   * - ``t2``
     - leaf clusters of at most 10 sinks and 20 um
     - 373.9 / 290.6 / 419.4
     - 128.8
     - -36.0
     - dropped
   * - ``t3``
     - the 46 nested gates placed below the entry row and held FIRM
     - not measured
     -
     -
     - stopped in hold repair
   * - trim
     - ``t1`` with delay buffers taken out of late branches
     - 328.1 / 243.0 / 396.6
     - 153.6
     - not measured
     - not adopted

The same settings gave 326.9 / 366.4 ps on the old floorplan (tree 2 of
``base``), so the new macro order cost about 25 ps of mean insertion. The tree
builder pads each branch with delay buffers up to the latency that it predicts
for the deepest one, and the padded branches overshoot. Grouping the registers
by the clock gates above them shows it (``t1``)::

   GROUP  796 regs mean 371.5 min 363.8 max 378.4 : (free-running)
   GROUP  962 regs mean 334.6 min 323.7 max 346.9 : _89244_ < u_lane_gate.u_cell
   GROUP  128 regs mean 369.9 min 364.5 max 383.7 : _89253_ < u_sram_gate.u_cell
   GROUP    8 regs mean 393.1 min 393.0 max 393.1 : _89278_

``_89278_`` is a bank gate on the free-running clock with eight registers. It
got twelve delay buffers in front of it and still ended 40 ps after the mean.
The gate drives its first buffer with a 75 ps edge, which costs that buffer
57 ps, and the padding did not allow for it.

``t3`` moved the bank gates that synthesis nests under the root gates next to
their root gates. Unfixed, the builder moved all 46 of them back to the centres
of their registers (``t3`` first came out equal to ``t1``). Held FIRM, they
made a tree whose branches were far apart: repair found 642 setup and 4,076
hold endpoints, and stopped with ``RSZ-0060 Max buffer count reached`` after
11,118 hold buffers.

The trim trial (a post-tree script, not committed) took 45 delay buffers out
of branches whose latest register stood more than 10 ps after the mean. The
mean fell by 24 ps, but the latest registers are not padded at all::

   u_sram_gate.u_cell/GCLK (ICGx5)                 157.0
   clkbuf_0_g_cand[0].u_sram.clk (BUFx24)          213.3   56 ps across the macro row
   clkbuf_1_0__f_g_cand[0].u_sram.clk (BUFx24)     249.8
   clkbuf_leaf_0_g_cand[0].u_sram.clk (BUFx16f)    303.4
   _89253_/GCLK (ICGx3)                            333.9   write-data bank of C2
   clkbuf_4_9_0__45654_ (BUFx16f)                  422.9   late edge, hold analysis
   g_cand[2].u_sram.write_data[2]/CLK              396.6   at the mean of both edges

The deepest branch is the SRAM root gate's tree. It crosses the whole macro
row from the clock entry at the north edge, reaches the write-data bank gates
in the channels, and each of those drives 128 registers along an 84 um column.
Two gates in series and five buffer levels leave no room under 350 ps with
this structure, so the flow kept the ``t1`` settings for the full run, and
insertion stays listed as ``clock_report``. What would change it is the
structure: either a gate of its own for each channel's write-data bank, on the
SRAM root gate's enable and placed in the channel, or the write-data banks off
the nested gates altogether. Both change the netlist and were not tried here.

Not checked: the trials were judged at the clock-tree stage only, with
estimated wires; none went to global routing.
