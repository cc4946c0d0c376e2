Constraint check before routing
===============================

``signoff run --early`` on the globally placed database (commit 9f790ac,
constraints as in commit 9953785) failed one item in each mode::

   FAIL  sdc          19 of 21 items passed, 46 s
         fail no_help/func: clk_csr: a source latency on a generated clock replaces the measured one
         fail no_help/shift: clk_csr: a source latency on a generated clock replaces the measured one

The plan modelled the 50 ps window between the ``clk`` and ``clk_csr`` edges
as a source latency of -50 to +50 ps on ``clk_csr``. On a generated clock that
latency replaces the latency computed from the master, so it would hide
whatever the tree gives ``clk_csr``. The window only matters on paths between
the two clocks, so we added it to their uncertainty instead: 27 + 50 = 77 ps
for setup and 8 + 50 = 58 ps for hold, in both directions (commit 754e452).
Paths within ``clk_csr`` and the AXI4-Lite port budgets are unaffected,
because the offset is common to both ends of them.

.. list-table::
   :header-rows: 1

   * - figure
     - source latency
     - inter-clock uncertainty
   * - ``sdc`` items passed
     - 19 of 21
     - 21 of 21
   * - placed ``clk_csr`` WNS at SS
     - +172.4 ps
     - +210.8 ps

The early run passed lock, placement (taps), exceptions, constrained and sdc
afterwards. It does not judge slack, clock latencies or reference pins; those
wait for the whole run.
