First flow run of release 1.2
=============================

This is the first run of the 1.2 RTL (commit 3bbfe51) through the flow, with
the clock-tree changes of bb1324b, in the working checkout's kept build
folder: ``make final NUM_CORES=12``. Synthesis and every later stage ran
again, since the RTL changed. We judged the clock at the tree stage with the
workload's activity before routing, as the idle target asks.

Clock tree
----------

``flow/cts.tcl`` now finds every gate that hangs straight on a clock port and
places it under that port's pin. The enable registers are no longer moved
along with their root gates, because in 1.2 they sample ports and must be
clocked at the mean arrival with the other port registers (review I1):

.. code-block:: text

   [INFO FLW-0934] sized 18 clock gates
   [INFO FLW-0932] placed 8 root and 2 bank gates under clk, 1 root and 2 bank gates under clk_csr

In 1.1 six synthesis bank gates hung on the free-running ``clk``. In 1.2 the
only bank gates there are ``u_trigger_gate`` and ``u_result_gate``, and on
``clk_csr`` they are ``u_write_gate`` and ``u_read_gate``.

Clock runs below M6
-------------------

Global routing left clock runs on M2 to M4 around the SRAMs in 1.0 and 1.1,
and the closure ECO only buffered the register pins whose extracted slew
went over 50 ps. We looked for the cause on the 1.1 databases. The global
router applies the clock layers (M6 and M7) only to clock nets that drive no
register clock pin, and it counts an SRAM's clock pin as one. In the 1.1 run,
post-CTS hung seven of the nine SRAMs on leaf nets of the register tree, up
to 48.8 um from the leaf's driver, so those leaves routed as signals on M2 to
M4 (for example 41.5 um of M3 up the channel between two candidate SRAMs).
The guides of 5_1_grt.odb of 1.1 showed 15,459 um of leaf guide on M2 to M5
against 587 um on M6. Nothing blocks M6 or M7 over or beside the SRAMs: the
fakeram LEF obstructs M1 to M4 only, and the straps take 11 to 22% of M6 and
M7 there.

The fix is at the hook-up. Each SRAM now taps the nearest trunk net, one
that drives only tree cells, through a BUFx16f of its own beside its pin.
A global-route trial on a copy of the 1.1 tree took the SRAM nets to at most
3.4 um a layer below M6, with 0 overflow. The register leaves themselves
still route as signals, as the router intends, and the comment in
``flow/cts.mk`` that said otherwise is corrected.

.. code-block:: text

   [INFO FLW-0941] g_cand\[3\].u_sram.u_macro clocked from g_cand\[0\].u_sram.clk, 89.1 um away
   [INFO FLW-0944] g_cand\[0\].u_sram.u_macro clock arrives 34.8 ps from the mean after 0 buffers

Figures at the tree
-------------------

Timing after the tree's repair (estimated wires, both corners): setup WNS
+11.1 ps with its 10 ps margin, TNS 0. ``make report-clock`` on 4_cts.odb at
the slow corner with placement parasitics and no derates:

.. code-block:: text

   REPORT slow clk insertion mean 269.3 ps, min 240.7, max 317.9, skew 77.2 ps, 5394 registers
   REPORT slow clk_csr insertion mean 259.6 ps, min 247.0, max 277.2, skew 30.2 ps, 286 registers
   REPORT slow clk port registers 277, farthest -23.0 ps from the mean (u_cand_ingress.beat_valid$_SDFFE_PN0P_)
   REPORT slow clk_csr port registers 285, farthest -12.6 ps from the mean (u_regfile.read_data\[23\]$_SDFF_PN0_)

``make idle-split`` on 4_cts.odb (placement parasitics, since the tree stage
has no extraction; leakage before recovery):

.. list-table:: Standard-cell power at the tree, against 1.1's final database
   :header-rows: 1

   * - window
     - 1.2 at the tree, SS (mW)
     - 1.2 at the tree, TT (mW)
     - 1.1 final, SS (mW)
     - 1.1 final, TT (mW)
   * - idle
     - 1.6319
     - 0.8397
     - 3.5587
     - 3.1955
   * - full load
     - 26.7878
     - 31.7425
     - 27.3163
     - 32.5338

Idle at SS is 45.9% of 1.1's, under the target of 1.779 mW, and full load is
lower. Of the 1.63 mW, 0.90 mW is leakage, which recovery after closure
lowers. The dynamic rest is the ``clk`` trunk above the root gates
(0.228 mW, 11 cells), the free-running branch (0.292 mW, 18 cells), the
``clk_csr`` tree (0.147 mW, 59 cells, among them the four delay buffers at
its root) and 44 free-running registers (0.053 mW). Everything below a gate
takes nothing in idle.

The census (``scripts/idle_census.py``) on 4_cts.odb found 48 registers
clocked in idle, of which 38 matched the first wake-set list. The other 10
were the nine ingress ``pending`` bits, which a packet's last beat sets in
idle, and ``sram_active_last``, which a stream write in idle sets. Both are
wake-set registers by the plan's rule, since nothing announces them a cycle
ahead, and ``scripts/wake_set.txt`` now names them.
Run again with that list, the census passed on 4_cts.odb:

.. code-block:: text

   0 of 18 clock gates pass edges in the idle window
   idle_census: PASS, 48 registers clocked in idle, all in the wake set

It was seen to fail on bad inputs: on the 1.1 final database (1,057
registers clocked in idle, 805 of them at the ``clk`` rate, 1,019 outside
the wake set) and on a copy of the 1.2 synthesis netlist with the enable of
``u_control_gate`` tied to 1 (779 clocked, 741 outside, among them
``result_interference`` 512, ``result_signal`` 128 and ``res_data`` 22, and
the gate itself passing all 20,000 edges).

Routing and closure
-------------------

Global routing ended with 0 overflow and setup +10.0 ps after its repair.
Detailed routing took 16 minutes. The closure ECO found no register clock
pin over 50 ps of extracted slew, where the 1.0 run had two, which is the
SRAM hook-up change at work:

.. code-block:: text

   [INFO FLW-0970] before the ECO, func: slow setup 12.1 ps, hold 14.4 ps; fast setup 242.2 ps, hold -0.6 ps; setup TNS 0.0 ps, slew 0, capacitance 0
   [INFO FLW-0974] 0 leaf buffers for 0 clock nets over 50 ps
   [INFO FLW-0971] 7 cells new, resized or moved, 78 beside them; 119 nets to route again
   [INFO FLW-0970] after the ECO, func: slow setup 12.1 ps, hold 26.0 ps; fast setup 242.3 ps, hold 9.7 ps; setup TNS 0.0 ps, slew 0, capacitance 0
   [INFO FLW-0964] leakage recovery moved 4164 cells to RVT
   [INFO FLW-0965] after recovery: setup WNS 10.3 ps, TNS 0.0 ps, hold WNS 9.7 ps, slew 0, capacitance 0

Clock arrival against 1.1
-------------------------

``make clock-report`` on 6_final.odb (SS with the flow's extraction, TT and
FF with sign-off's):

.. list-table:: Mean clock arrival, 1.2 first run against 1.1 (clean run of c608834)
   :header-rows: 1

   * - clock, corner
     - 1.1 (ps)
     - 1.2 (ps)
     - difference (ps)
   * - ``clk`` SS / TT / FF
     - 277.5 / 215.3 / 183.9
     - 257.6 / 200.1 / 171.1
     - -19.9 / -15.2 / -12.8
   * - ``clk_csr`` SS / TT / FF
     - 291.9 / 219.4 / 178.2
     - 260.1 / 197.3 / 162.4
     - -31.8 / -22.1 / -15.8

The insertion is lower, with skew 52.1 ps for ``clk`` and 15.4 ps for
``clk_csr`` at SS, but every mean misses the drop-in rule of review I2
(within 10 ps of 1.1 at every corner), so this database is not a drop-in
for 1.1. The differences scale with cell delay across the corners (1.31 :
1 : 0.84 for ``clk``), so they are missing buffer delay rather than wire.
The tree builder no longer needs the delay buffers it put above the
shallower root gates in 1.1, and the ``clk_csr`` chain stops when that
clock is level with ``clk``, where 1.1's trailed it by 14.4 ps. The fix for
the next run is delay below the gates, about 20 ps at SS for ``clk`` and
32 ps for ``clk_csr``, where it switches only while the gates are open, and
small buffers at the free-running branch's own leaves. It has not been run.

Pins against 1.1
----------------

Sign-off's frozen check, against the pins-and-outline start written from the
1.1 database, kept the outline and the ports but failed on pins and pin
order: 382 of the 406 signal pins are on other tracks of their edges
(``cand_tdata[0]`` at y = 41.292 um, where 1.1 has 41.196). The flow's pin
placer ran again on the new placement, since nothing told it to keep 1.1's
places. The next run must place the pins from the 1.1 start instead of
calling the pin placer. It has not been run.

Sign-off and project checks
---------------------------

``signoff run signoff/cloister_srp.toml -j 10 --record`` on 6_final.odb took
802 s and ended ``SIGNOFF FAIL cloister_srp (not signed off): 28 passed;
failed: frozen``, so ``runs/signoff.csv`` now holds this run's figures. Every
other check passed: timing in both modes at SS, TT and FF, electrical,
routing, DRC on sign-off's windows, LVS, grid, IR, equivalence (6 of 6) and
gate-level simulation (22 of 22).

.. list-table:: Sign-off and project figures of the first 1.2 database
   :header-rows: 1

   * - figure
     - 1.2
     - 1.1 (clean run of c608834)
   * - setup ``func`` SS / TT / FF (ps)
     - +10.3 / +168.0 / +236.1
     - +10.4 / +158.7 / +226.5
   * - setup ``shift`` SS / TT / FF (ps)
     - +1,338.4 / +1,550.2 / +1,665.0
     - +1,389.8 / +1,588.4 / +1,694.6
   * - hold, both modes, SS / TT / FF (ps)
     - +29.5 / +18.4 / +9.7
     - +23.2 / +15.6 / +8.4
   * - port skew, clock skew, clock-pin slew at TT (ps)
     - 19.9, 48.9, 44.7
     - 28.3, 54.3, 36.3
   * - IR drop at SS, worst rail
     - 2.22% (13.97 mV) at 65.97 mW
     - 2.12% at 65.97 mW
   * - placed cells
     - 55,702
     - 55,441
   * - Vt mix, SLVT / LVT / RVT (``make vt-mix``)
     - 4.0 / 10.7 / 85.4%
     - 4.3 / 10.9 / 84.8%
   * - leakage at TT, standard cells, before / after recovery (``make leakage``)
     - 83.92 / 71.49 uW
     - 71.17 uW after
   * - worst output data slew at SS (``make output-slew``)
     - ``cand_tready`` 246.5 ps, margin 73.5 ps
     - ``scan_out[4]`` 229.8 ps, margin 90.2 ps

Not run on this database: the hand-off views, the model check, the arc
comparison with 1.1's models, scan shift, four-state and SRAM power. The
clean ``make signoff`` that signs off a release has not run for 1.2.

Idle power of the final database
--------------------------------

``make idle-power`` on 6_final.odb with sign-off's extraction:

.. code-block:: text

   idle window 18008.473 to 35788.473 ns (20000 cycles)
     SS: standard cells 1.5494 mW (sequential 0.2261, combinational 0.2613, clock 1.0615), SRAMs 1.1601 mW
     TT: standard cells 0.8442 mW (sequential 0.0877, combinational 0.0331, clock 0.7235), SRAMs 1.1601 mW
   idle_power: idle standard-cell power is 5.7% of full load at SS (2.6% at TT), against at most 15%

Full load was 27.2845 mW at SS and 32.4705 mW at TT. Against 1.1's
3.5587 and 27.3163 mW at SS (``runs/2026-12-24-idle-split-1.1.rst``), idle
is 43.5% of 1.1's, inside the target of half, and full load is 0.03 mW
lower. At TT idle is 26.4% of 1.1's 3.1955 mW. These figures are from a
database that is not yet a drop-in (pins and clock arrival above), so they
stand until the run that fixes both.
