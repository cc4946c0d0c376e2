=================
Integration notes
=================

Cloister-SRP is a flat hard macro, placed once per radio, so the chip carries
three identical instances. Each instance has separate clocks, resets, MAC,
stream and register ports, and the instances share nothing. The notes below
say what the chip must provide to each instance. Port behaviour is in
:doc:`interface`.

Clocks
======

Each instance takes ``clk`` at 1.125 GHz (889 ps) and ``clk_csr`` at
562.5 MHz, divided from ``clk`` by the chip's clock controller. There is no
asynchronous clock and no synchronizer inside, and the two clocks must arrive
as one synchronous family:

* Each rising edge of ``clk_csr`` must coincide with a rising edge of ``clk``.
* At the block's ports, each ``clk_csr`` edge must lie within 50 ps of its
  ``clk`` edge, either way, at every corner. The block's timing is closed
  against both ends of this window, and its Liberty model does not show the
  internal paths between the two domains, so chip timing cannot catch a
  larger offset.
* The clock insertion delay inside the block is at most 350 ps at SS. The
  chip balances to the block's mean register arrival, which the Liberty model
  gives.

In scan shift both clock ports take the same 250 MHz test clock.

Resets
======

``rst_n`` belongs to ``clk`` and ``rst_csr_n`` to ``clk_csr``. Both are
synchronous and active low, and must be delivered already aligned to their
clocks, with the budgets below. ``rst_n`` must be held for at least 16 ``clk``
cycles and ``rst_csr_n`` for at least 4 ``clk_csr`` cycles. At power-up both
must be asserted for those lengths with the clocks running. The two may be
asserted and released independently. A core reset (``rst_n``) clears the
loaded state of every memory, so the sounding and beamforming units must send
all nine packets again before triggers can succeed. After scan, both resets
must be applied before functional use.

Port budgets
============

Budgets are input and output delays that count from the mean clock arrival at
the block's registers. The chip must meet them with the stated driver and load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Driver and load assumed
   * - ``snap_*``, ``cand_*``
     - ``clk``
     - 445 ps in and out
     - ``BUFx2_ASAP7_75t_R``, 10 fF
   * - ``trig_*``, ``res_*``
     - ``clk``
     - 320 ps in and out
     - ``BUFx2_ASAP7_75t_R``, 5 fF
   * - ``csr_*``, ``rst_csr_n``
     - ``clk_csr``
     - 800 ps in and out
     - ``BUFx2_ASAP7_75t_R``, 5 fF
   * - ``rst_n``
     - ``clk``
     - 320 ps
     - ``BUFx2_ASAP7_75t_R``
   * - ``scan_*``
     - test clock
     - 40% of 4 ns in ``shift``
     - ``BUFx2_ASAP7_75t_R``, 5 fF

``scan_en`` must be held at 0 in functional operation. Note that
``trig_ready``, ``res_valid`` and the stream readies follow ``rst_n`` within
the same cycle, and the AXI4-Lite readies and valids follow ``rst_csr_n``, so
the Liberty models carry paths from those inputs to those outputs. The
AXI4-Lite write readies also follow ``csr_awvalid`` and ``csr_wvalid`` within
the cycle.

Pins and orientation
====================

The stream ports are on the west edge, with their handshake pins at its north
end. The MAC ports, the AXI4-Lite port, the clocks and the resets are on the
north edge, with the clocks and resets at its centre. The scan ports are on
the east edge. The sounding and beamforming units should therefore sit west
of each instance, and the MAC and the register bus north of it. An instance
may be mirrored or turned by 180 degrees, but not turned by 90 degrees,
because the power straps on M8 and M9 and the signal layers keep their
preferred directions.

Power
=====

Signals use M2 to M7, and M8 and M9 carry the block's power grid. The chip
must feed VDD and VSS from bumps above each instance, which the block assumes
lie on a 50 um pitch with VDD and VSS interleaved. A different bump pattern
needs a new IR analysis of the block.

The block's static IR drop is held to 3% of the supply on each rail, measured
from the bump points, and it takes that whole share at its own level. Because
drops at the levels of a hierarchy add, the chip must budget its own drop from
the package to those bumps on top of the block's 3%. The block's analysis
counts each 256x64 SRAM at 3 mW and each 256x128 SRAM at 5 mW, 35 mW for the
nine. If the SRAMs that the chip finally uses draw more, the analysis must be
repeated.

Scan
====

Each instance has 16 scan chains between ``scan_in[15:0]`` and
``scan_out[15:0]``, with ``scan_en`` shared. Each chain stays within one clock
domain, and the chain lengths differ by at most 10%. The flops are SDFH cells
with only a QN output, so each flop inverts. The test program must use the
chain lengths and inversions reported by the flow. The clock gates are
transparent while ``scan_en`` is 1.

Hand-off views
==============

``make`` builds all views from the repository and the installed tools. The
views are build products and are not committed.

.. list-table::
   :header-rows: 1

   * - View
     - Planned location
   * - Layout (GDS)
     - ``build/handoff/cloister_srp.gds``
   * - Abstract (LEF)
     - ``build/handoff/cloister_srp.lef``
   * - Timing models (Liberty) at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and
       FF (0.77 V, 0 C)
     - ``build/handoff/cloister_srp_ss.lib``, ``cloister_srp_tt.lib``,
       ``cloister_srp_ff.lib``
   * - Netlist
     - ``build/handoff/cloister_srp.v``
   * - Parasitics (SPEF)
     - ``build/handoff/cloister_srp.spef``
   * - Constraints (SDC), ``func`` and ``shift``
     - ``build/handoff/cloister_srp_func.sdc``, ``cloister_srp_shift.sdc``

The SRAM timing inside the Liberty models rests on a typical-only macro model,
so the figures that depend on it are estimates. The Vt mix, the idle power
and the leakage at TT before and after recovery come from the signed-off
netlist and are reported with the views.
