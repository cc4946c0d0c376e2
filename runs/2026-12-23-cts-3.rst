Clock tree after the SRAM gate change: trunk layer and insertion
================================================================

The RTL now hangs every register of the SRAM group directly on the SRAM root
gate. That gate still stands at the clock entry, so the trunk to the macro row
is gated in idle, but no register below it sits behind a second gate. These
trials ran the flow's clock-tree stage on copies of the placed database of
that RTL (variant ``rtl2``, five root gates and 1,132 sinks on the SRAM
gate), with the committed ``flow/cts.tcl`` and ``flow/cts.mk`` except where the
table says otherwise. ``n0`` to ``n2`` ran the post-tree hook without its final
timing repair, ``n1b`` without the hook at all, and ``n4`` the whole stage. The same five-gate netlist was used for every
trial. The RTL that followed it has seven root gates (the two ingress data
gates), and these settings have not yet run on that netlist.

Figures are at SS in ``func`` unless noted. Three estimates appear, and each
figure names its own:

- *placed*: ``estimate_parasitics -placement`` with the clock wires on the
  layers that the trial routes them on (M6 and M7, or M4 and M5 for the
  committed settings),
- *global*: global routes of the built tree with the platform's adjustment of
  0.25 and the clock layers of the trial, then ``estimate_parasitics
  -global_routing``,
- *clock_report*: ``scripts/clock_report.tcl`` itself. Without an extraction
  it falls back to the platform's clock wire estimate of 51 ohm/um, which
  overstates long leaf nets.

Trunk wire delay by layer
-------------------------

We timed chains of ten equal buffers at a fixed spacing, each net a two-pin
clock net with ``set_wire_rc -clock`` on one layer, and took the delay per
micron over five stages in the middle of the chain. The table gives SS at a
spacing of 100 um, with the slew at the next buffer's input in parentheses.

.. list-table:: Delay per um at SS, 100 um between buffers
   :header-rows: 1

   * - buffer
     - platform clock estimate (51 ohm/um)
     - M4
     - M5
     - M6
     - M7
   * - BUFx12 SLVT
     - 0.690 (104 ps)
     - 0.521 (62)
     - 0.487 (56)
     - 0.427 (42)
     - 0.400 (38)
   * - BUFx16f SLVT
     - 0.658 (115)
     - 0.467 (64)
     - 0.435 (58)
     - 0.370 (42)
     - 0.348 (38)
   * - BUFx24 SLVT
     - 0.719 (114)
     - 0.512 (63)
     - 0.480 (56)
     - 0.411 (41)
     - 0.390 (38)
   * - BUFx16f LVT
     - 0.746 (115)
     - 0.538 (66)
     - 0.501 (59)
     - 0.430 (44)
     - 0.405 (39)

BUFx16f is the fastest per micron because it has the input capacitance of
BUFx24 (2.34 fF) with less of its own delay. LVT costs about 0.06 ps/um. On
M6 the best spacing is 100 to 150 um (0.351 ps/um at 150 um, with a 76 ps
edge), and on M5 it is about 100 um.

The routed trunks of the last full run give the same order. A least-squares
fit of each trunk net's extracted resistance and capacitance (sign-off SPEF at
SS) against its routed length per layer gives 24 ohm/um on M4, 29 ohm/um on
M5 and 12 ohm/um on M6, about 0.12 fF/um each with the double spacing. With
those values a BUFx16f chain at 100 um takes 0.444 ps/um on M5 and 0.317 ps/um
on M6. That run routed its trunks on M4 (3,633 um) and M5 (3,369 um), with
944 um on M6 and 35 um on M7.

So the trunk goes on M6 and M7 with BUFx16f. Over the 250 um from the clock
entry to a far corner of the macro row this is worth about 20 ps against M5.
``flow/cts.mk`` sets ``MIN_CLK_ROUTING_LAYER = M6`` and ``flow/cts.tcl``
gives the tree builder ``set_wire_rc -clock -layers {M6 M7}``.

The present tree
----------------

The final database of the last full run with sign-off's SS extraction,
grouped by the gates above each register:

.. list-table:: Clock arrival at SS by root gate, final database of the last full run
   :header-rows: 1

   * - root gate
     - gates in series
     - sinks
     - arrival mean / min / max (ps)
     - buffers
   * - none (free-running)
     - 0
     - 796
     - 374.5 / 365.3 / 383.0
     - 15
   * - bank gates on ``clk``
     - 1
     - 351
     - 363.7 to 381.3
     - 13 to 14
   * - ``u_sram_gate``
     - 1
     - 27
     - 343.5 / 318.5 / 368.6
     - 9 to 11
   * - ``u_sram_gate``
     - 2
     - 1,745
     - 345.7 / 327.8 / 382.4
     - 9 to 11
   * - ``u_lane_gate``
     - 2
     - 2,277
     - 334.1 / 305.8 / 359.8
     - 7 to 11
   * - ``u_power_gate``
     - 2
     - 318
     - 364.4 / 351.0 / 377.4
     - 12 to 13
   * - ``u_snap_gate``
     - 2
     - 85
     - 358.9 / 346.2 / 374.8
     - 11 to 12
   * - ``u_cand_gate``
     - 2
     - 147
     - 339.3 / 324.0 / 359.8
     - 10 to 12

The free-running registers carry 15 buffers, ten of them delay buffers in a
row at the entry, against about five that their own tree needs. All six clock
pins over 60 ps at TT sit on nested write-data gates (worst 89.4 ps on
``g_snap[2].u_sram.write_data[17]`` behind ``_89268_``).

The new structure
-----------------

With the nested SRAM gates gone, the builder's own latency balancer takes the
lanes as the deepest branch. It leaves ``u_lane_gate`` unpadded (CLK at
73.7 ps, placed estimate of ``n1``) and pads the others ahead of their gates:
``u_sram_gate`` gets two delay buffers and sees its clock at 140.3 ps. The
lanes' deepest part is the 962-sink bank gate ``_90813_`` below the lane gate.
In STA the SRAM branch is the deepest after all. Without the post-tree hook
(``n1b``) its registers arrive at 309.1 to 343.9 ps and the lanes' at 277.8 to
332.2 ps, so the two padding buffers ahead of the SRAM gate are one too many::

   u_sram_gate.u_cell (ICGx5_ASAP7_75t_SL)                       173.5  slew  56.9  at  122.6  135.3
   clkbuf_0_g_cand\[0\].u_sram.clk (BUFx24_ASAP7_75t_SL)         229.5  slew  24.1  at   76.6   45.1
   clkbuf_1_0_0_g_cand\[0\].u_sram.clk (BUFx16f_ASAP7_75t_SL)    255.6  slew  19.9  at   70.5   24.6
   clkbuf_3_2_0_g_cand\[0\].u_sram.clk (BUFx16f_ASAP7_75t_SL)    282.3  slew  41.3  at   70.5   53.7
   clkbuf_leaf_12_g_cand\[0\].u_sram.clk (BUFx16f_ASAP7_75t_SL)  340.2  slew  42.1  at   29.6   80.5
   g_cand[0].u_sram.enable$_DFF_P_/CLK                           346.2

The last leaf buffer is the one that ``flow/post_cts.tcl`` moved to its
registers, 68 um from its driver, after the balancer had run. The SRAM clock
pins that the same hook hangs on the tree then end up latest (351.4 ps at
``g_cand[3].u_sram.u_macro/clk``).

Trials
------

.. list-table:: Clock-tree stage on copies of the ``rtl2`` placement
   :header-rows: 1

   * - trial
     - change
     - placed mean / max (ps)
     - global mean / max (ps)
     - clock_report SS mean / max (ps)
     - result
   * - ``n0``
     - committed settings (M5 estimate, clock routes from M4)
     - 339.8 / 388.1
     - not run
     - 372.1 / 463.8
     - reference
   * - ``n1``
     - clock wires on M6 and M7, routes from M6
     - 311.2 / 351.4
     - 321.0 / 389.7 (M6 to M7); 336.4 / 416.8 (M4 to M7)
     - 354.8 / 465.0
     - kept
   * - ``n2``
     - ``n1`` with leaf clusters of at most 16 sinks and 30 um
     - 315.6 / 357.9
     - not run
     - 363.0 / 472.7
     - dropped
   * - ``n4``
     - ``n1`` through the whole stage, timing repair included
     - 311.2 / 351.4
     - 321.0 / 389.7 (the tree of ``n1``)
     - 354.9 / 465.0
     - recommended

``n1`` was caused by the measurement above. On the same built tree, global
routes on M6 and M7 gave a mean 15 ps lower than on M4 to M7 (321.0 against
336.4 ps) and 10 ps lower than on M5 to M7 (331.8 ps), and the SRAM branch's
latest register 44 ps earlier (359.8 against 403.7 ps).

``n2`` was aimed at the leaf nets that run along the SRAM channels: the builder
had chosen clusters of 30 sinks within 50 um for the SRAM gate's 1,123
registers. Smaller clusters lowered the worst clock-pin slew at TT from 53.7
to 45.1 ps (placed) but added a level on some branches, and the mean rose by
4 ps, as in trial ``t2`` of the last session. The longest leaf nets did not
change at all (88.4 um across ``_46559_``, 84.1 um across ``_46556_``),
because they are leaves of the small H-trees below bank gates, which the
clustering settings do not reach.

Two settings were tried on the old placement and had no effect: macro
clustering of up to 10 gates within 30 um (meant to drive all nine gates at
the entry from one buffer) left the entry at three buffer stages, and
``-delay_buffer_derate 0.5`` left the balancer's 50 delay buffers as they were.

Settings for the rebuild
------------------------

``n4`` is the recommended state: the committed tree settings with the clock
wires on M6 and M7 (``set_wire_rc -clock -layers {M6 M7}`` in
``flow/cts.tcl``, ``MIN_CLK_ROUTING_LAYER = M6`` in ``flow/cts.mk``), with the
buffer list, root buffer, automatic clustering and gate placement as before.
Its tree is the tree of ``n1``, since timing repair leaves the clock nets
alone.

.. list-table:: ``n4``, insertion of ``clk``
   :header-rows: 1

   * - corner
     - placed mean / max / skew (ps)
     - global mean / max / skew (ps)
     - clock_report mean / max / skew (ps)
   * - SS
     - 311.2 / 351.4 / 72.5
     - 321.0 / 389.7 / 106.2
     - 354.9 / 465.0 / 173.0
   * - TT
     - 241.2 / 275.5 / 63.4
     - 250.7 / 321.9 / 106.1
     - 286.7 / 394.9 / 162.3
   * - FF
     - not run
     - 215.1 / 285.7 / 103.8
     - 253.3 / 362.9 / 163.4

The worst clock-pin slew at TT is 53.7 ps placed
(``g_cand[3].u_sram.u_macro/clk``), but 195.7 ps with global routes
(``g_lane[1].u_lane.stage4_row[2]``, a leaf of the bank gate ``_90830_``),
followed by 188.0 ps at ``g_snap[0].u_sram.wd_in[53]`` below ``_90827_``.

Timing repair after the tree found 2,750 hold and 174 setup endpoints and
inserted 6,090 hold buffers, against 4,111 hold and 848 setup endpoints and
9,356 hold buffers in the tree stage of the last full run. Its setup pass ended
at +3.5 ps with the 10 ps margin::

   [INFO RSZ-0046] Found 2750 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6090 hold buffers.
   [INFO RSZ-0094] Found 174 endpoints with setup violations.
       final |       5 |     419 |       12 |      0 |    69 |    +0.0% |    3.475 |    -4557.2 |        0.0 |      1 | g_lane\[0\].u_lane.stage6_imag\[12\]$_DFF_P_/D

The last full run's tree stage, placed on M5, stood at 352.6 / 393.1 ps and
came out of routing at 347.6 / 383.0 ps with sign-off's extraction, so the
placed estimate was then about 5 to 10 ps high. If ``n4`` keeps that
relation, its latest register lands near 345 ps at SS, under the cap with
little room. Its latest sinks are the SRAM group's, and most of the remaining
room is in the two delay buffers that the balancer puts ahead of the SRAM
gate. The global-route maximum of 389.7 ps is a single lane leaf with a
179.5 ps edge; the next registers stand at 364.6 ps.

What is open
------------

- Insertion is not yet shown under 350 ps at SS on a routed database. The
  placed estimate is 351.4 ps (a macro clock pin) and 346.2 ps at the latest
  register, and the global-route estimate is over the cap.
- Clock-pin slew at TT fails in the global-route estimate (195.7 ps against
  60 ps) on the long leaves of two bank-gate trees. The clock layers of
  ``MIN_CLK_ROUTING_LAYER`` hold leaf nets as well as trunks, so every leaf
  climbs to M6. If the rebuild's global route shows the same, those leaves
  need splitting after the tree (one leaf buffer for each part of a leaf net
  wider than about 40 um), or the clock layers go back to M4 to M7 at the
  cost of about 15 ps of mean insertion.
- Leaf slew by layer. On the tree of ``n1`` at SS, global routes from M6 gave
  179.5 ps on the lane leaf above and 73.0 ps on the SRAM gate's leaves. From
  M4 the worst were the snapshot ingress bank (98.4 ps) and the SRAM gate
  (74.9 ps). These leaf nets are up to 90 um wide, and the tree builder's
  settings do not split them.
- Not run: detailed routing and extraction of any trial, the seven-gate
  netlist, hold and setup after the tree at FF, and idle power.
