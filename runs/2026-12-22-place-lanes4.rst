First placement at four lanes
=============================

Variant ``lanes4``, RTL snapshot of 19:51, flow as in commit 9953785. Placed
timing at SS in ``func`` with estimated wires, ideal clocks, 5% derates, 10% on
the SRAMs and 27 ps of setup uncertainty (``make report-place``)::

   REPORT clk setup WNS 29.9 ps TNS 0.0 ps, 0 failing endpoints
   REPORT clk_csr setup WNS -30.4 ps TNS -124.0 ps, 5 failing endpoints
   REPORT 49580 placed cells (7014 um2) and 4586 taps

The worst ``clk`` path is a lane's stage 8, from ``stage7_square`` through the
carry-save reduction and the 23-bit add into ``stage8_energy`` (21 cells,
795 ps of 825). The lanes fit as planned, and the tenth pipeline cycle stays
in reserve.

Every failing ``clk_csr`` endpoint was an AXI4-Lite handshake output behind a
gate from ``rst_csr_n``::

   rst_csr_n (in)                                855.6
   input253/Y (BUFx6f_ASAP7_75t_SL)               876.2
   _57818_/Y (INVx5_ASAP7_75t_SL)                 887.0
   _88742_/Y (NOR2x2_ASAP7_75t_SL)                901.1
   output361/Y (BUFx6f_ASAP7_75t_SL)              930.8
   csr_bvalid (out)                              931.4   required 901.0

With 800 ps outside on each side, the 50 ps window at both ends and the
uncertainty, such a path has 51 ps on a 1,778 ps period. No placement fixes
that, so the handshake outputs now come from flops (commit b8ec87b), and the
interface document says that they fall at the first ``clk_csr`` edge that
samples the reset.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - next run (base, commit 17eb2b1)
   * - ``clk`` WNS
     - +29.9 ps
     - -58.5 ps (see below)
   * - ``clk_csr`` WNS
     - -30.4 ps
     - +124.5 ps

The next run fixed ``clk_csr`` but failed ``clk`` on the same kind of path:
``rst_n`` gated onto ``snap_tready`` and ``cand_tready`` had 97 ps (320 ps in,
445 ps out) and took 155 ps, 66 ps of it in the port's own driver and pin.
Those readies and ``res_valid`` now come from flops too (commit 9f790ac).
``trig_ready`` keeps its gate from ``rst_n``, which has 222 ps, but it missed
by 39 ps because the gate hung off the reset's fan-out tree (a BUFx5 with 55
loads and 100 ps of slew). That is left to repair after the clock tree.

Not checked here: hold, the shift mode, and timing with a built tree.
