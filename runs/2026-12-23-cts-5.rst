Long leaf wires split after the tree
====================================

The clean run of 7e38df9 (``runs/2026-12-23-route-4.rst``) failed sign-off's
clock-pin slew at TT on four lane registers, worst 82.0 ps against 60 ps. The
lane change of ``runs/2026-12-23-cts-4.rst`` removes the nested gate behind
those pins, but the same estimate showed two other nets of the same kind on
the candidate ingress data bank: a level of the tree that spans 88 um with a
few registers hung on it.

Estimate against routing
------------------------

We timed the clean run's ``4_cts.odb`` with the clock wires estimated on M6
and M7, the way ``runs/2026-12-23-cts-4.rst`` did, and its routed
``6_final.odb`` with sign-off's TT extraction, net by net. The estimate reads
the whole tree well and names sign-off's worst pin, but long leaf wires come
out about 15 ps slower once routed.

.. list-table:: Clean run of 7e38df9, estimate on ``4_cts.odb`` against the routed database
   :header-rows: 1

   * - figure
     - estimate, M6/M7
     - routed, sign-off SPEF
   * - ``clk`` at SS, mean / max (ps)
     - 338.9 / 386.2
     - 336.4 / 374.1 (``make clock-report``)
   * - lane leaf ``clknet_leaf_48__46564_`` (5 registers, 99 um wide), TT slew
     - 66.8 ps
     - 82.0 ps, sign-off's worst pin
   * - ``clknet_4_13__leaf_cand_data_clk`` (4 registers, 86 um wide), TT slew
     - 45.9 ps
     - 49.1 ps

The SRAM clock pins read up to 109.8 ps in the estimate and 96.4 ps routed.
Sign-off's slew item counts 5,671 register clock pins and not the nine SRAM
pins, which the SRAM's typical-only Liberty times at its own input slew.

The fix
-------

``flow/post_cts.tcl`` now looks at every register clock pin after the SRAMs
are hung on the tree. Pins whose estimated slew exceeds 42 ps at SS (about
40 ps at TT, so 55 ps once routed) are grouped within 15 um of each other,
and each group gets a BUFx12f of its own at its centre. This runs ahead of
the ``clk_csr`` delay and the timing repair, so both see the new buffers.

Trial
-----

``make cts NUM_CORES=3`` ran the CTS stage alone from the placement of the
lane trial (the lane change on 68fc047, same flow), in a scratch copy of that
build folder.

.. code-block:: text

   [INFO FLW-0949] 34 clock pins on 6 nets moved to buffers of their own
   [INFO FLW-0943] clk_csr arrives -15.6 ps before clk after 7 buffers
   [INFO RSZ-0032] Inserted 5188 hold buffers.

.. list-table:: ``clk`` on ``4_cts.odb``, M6/M7 estimate
   :header-rows: 1

   * - figure
     - clean run 7e38df9
     - lane change
     - lane change and split
   * - SS mean / max / skew (ps)
     - 338.9 / 386.2 / 87.7
     - 280.4 / 324.4 / 58.9
     - 280.5 / 326.7 / 61.3
   * - worst register clock-pin slew at TT (ps)
     - 66.8 (``g_lane[0].u_lane.stage5_imag[33]``)
     - 65.4 (``cand_write_data[82]``)
     - 29.4 (``g_cand[0].u_sram.write_data[121]``)
   * - register clock pins over 40 ps at TT, of 5,670
     - 24
     - 20
     - 0

The split adds a buffer to the 34 pins, so the candidate data bank, the latest
register group, moved from 302.0 to 326.7 ps. The latest sinks are the SRAM
pins of ``g_cand[1]`` and ``g_cand[3]``, which hang 42 to 49 um from the
nearest leaf driver and arrive 47 and 55 ps after the mean.

What was not run
----------------

Nothing past the tree ran in this trial. The change goes into the clean
rebuild of 946af14, whose record gives the routed figures.
