Where the clock skew of release 1.2 comes from
==============================================

Release 1.2 signed off with ``clk`` skew of 79.9 ps at SS in the project's
clock report (1.1: 57.1 ps) and sign-off's port skew of 38.2 ps against its
limit of 44.45 ps (1.1: 28.3 ps). Neither fails, but the port skew has the
least margin of any clock figure, and its cause had not been found. This
record finds it. It changes nothing in the design, the flow or the release.

Commands and inputs
-------------------

``scripts/clock_groups.tcl`` (``make clock-groups``) creates the clocks as the
clock report does (no source latency or derate, the ports driven by BUFx2),
traces every sink's clock path back to its port, and groups the sinks by the
chain of clock gates above them. Registers on port paths are counted apart:
the script walks the logic from each data input port forward and from each
output port back, stopping at registers, clock gates and SRAMs, and leaves
out the clock and scan ports. This gives 566 registers on 1.2 and 593 on
1.1. Sign-off does not name the registers behind its port skew, so this set
is our own and may differ from sign-off's.

.. code-block:: text

   # release 1.2: the clean run's final database and its sign-off extraction
   make clock-groups CHECK_DATABASE=<clean run 1.2>/base/6_final.odb     # SS, TT, FF
   # release 1.1: the clean run of c608834, with its sign-off extraction
   CHECK_PARASITICS=<clean run c608834>/signoff/cloister_srp_1_1/parasitics \
     make clock-groups CHECK_DATABASE=<clean run c608834>/release_1_1/6_final.odb
   # the 1.2 tree stage (4_1_cts.odb): the same script with the flow's estimate, as in flow/cts.tcl
   # (setRC.tcl, set_wire_rc -clock -layers {M6 M7}, estimate_parasitics -placement), SS only

The tree-stage run used a scratch copy of the script with those three lines
in place of ``read_parasitics``. Each session took about a minute.

The script was seen to fail twice: on a database that does not exist
(``clock_groups: FAIL /nonexistent.odb does not exist`` at each corner, make
status 2), and on a copy of the 1.2 database with the input of
``clkbuf_0_snap_data_clk`` disconnected (``clock_groups: FAIL
g_snap[0].u_sram.wd_in[0]$_DFF_P_/CLK has clocks`` with no clock named,
status 1).

Results at SS
-------------

Arrival in ps from the ``clk`` port, least / mean / greatest, for each group of
sinks below one root gate. Left out of the table on 1.2: the result gate's 30
registers, the candidate and snapshot gates' one register each, and the 113
registers of the bank gates below the control, candidate and snapshot gates,
all between 252.6 and 269.7 ps.

.. list-table:: ``clk`` sinks by root gate at SS, 1.2 against 1.1
   :header-rows: 1

   * - branch
     - sinks
     - 1.2 (final)
     - 1.2 (tree stage, estimate)
     - 1.1 (final)
   * - free-running
     - 44 (1.1: 805)
     - 291.6 / 293.3 / 295.1
     - 294.0 / 295.3 / 296.3
     - 282.5 / 287.4 / 292.0
   * - ``u_snap_data_gate``
     - 71
     - 238.8 / 245.5 / 261.3
     - 247.2 / 254.4 / 270.7
     - 260.5 / 267.2 / 276.4
   * - ``u_cand_data_gate``
     - 134
     - 251.1 / 260.4 / 272.4
     - 255.8 / 265.2 / 275.4
     - 260.8 / 276.4 / 305.3
   * - ``u_power_gate``
     - 366
     - 258.4 / 261.3 / 264.7
     - 263.1 / 265.0 / 267.7
     - 278.5 / 282.2 / 284.9
   * - ``u_control_gate``
     - 731
     - 265.9 / 269.8 / 273.0
     - 270.8 / 273.2 / 275.8
     - (new in 1.2)
   * - ``u_trigger_gate``
     - 265
     - 275.2 / 277.6 / 280.9
     - 277.9 / 280.3 / 282.6
     - (new in 1.2)
   * - ``u_lane_gate``
     - 2,515
     - 267.8 / 282.9 / 305.2
     - 273.2 / 287.2 / 309.8
     - 263.1 / 274.9 / 293.4
   * - ``u_sram_gate``
     - 1,132
     - 271.5 / 288.3 / 318.7
     - 280.0 / 296.2 / 317.3
     - 261.7 / 275.9 / 317.6
   * - every sink
     - 5,403
     - 238.8 / 279.0 / 318.7
     - 247.2 / 283.9 / 317.3
     - 260.5 / 277.5 / 317.6
   * - every sink on a port path
     - 277 (1.1: 307)
     - 238.8 / 262.4 / 295.1
     - 247.2 / 267.5 / 296.3
     - 260.5 / 277.9 / 305.3

``clk_csr`` is balanced: 296.4 to 302.0 ps at SS over its 285 sinks (1.1:
288.5 to 304.1). TT and FF show the same order of branches; at TT the
snapshot data branch is 186.8 / 192.8 / 207.2 ps against a clock mean of
215.0, at FF 160.1 / 165.7 / 179.3 against 182.2.

What this shows
---------------

- The skew is made at the tree stage. With the flow's own estimate, the
  4_1_cts database already spans 247.2 to 317.3 ps (70.1 ps); routing and
  extraction add about 10 ps.
- It lies between branches more than within them. The branch means run from
  245.5 ps (the snapshot data capture, 71 registers) to 293.3 ps (the
  free-running registers), 47.8 ps apart; in 1.1 the same branches were
  267.2 and 287.4 ps, 20.2 ps apart.
- The late end is unchanged: the latest sink is an SRAM clock pin or its
  write-data registers in both releases (318.7 ps at ``g_cand[2]``'s macro
  behind its own tap buffer in 1.2, 317.6 ps at ``g_cand[0]``'s write-data
  registers in 1.1). The growth from 57.1 to 79.9 ps is all at the early
  end: the snapshot data branch's first registers
  (``g_snap[0].u_sram.wd_in``) arrive at 238.8 ps, 21.7 ps earlier than in
  1.1.
- Those registers capture ``snap_tdata``, so they are on port paths. In 1.1
  the port register farthest from the mean was late (the candidate data
  capture, 305.3 ps, 27.4 ps above our port mean); in 1.2 it is early. Taken
  against sign-off's mean arrival (270.8 ps) and the flow's measured 6.0 ps
  between this estimate and sign-off at SS, 238.8 ps stands 38.0 ps below
  the mean, and, with the same 6.0 ps, 305.3 ps stood 29.1 ps above 1.1's
  (270.2 ps); sign-off's port skew
  figures are 38.2 and 28.3 ps. This agreement within 1 ps is how we place
  sign-off's figure on these registers; sign-off itself does not name them.
- Why the branches drift apart: the heads of the snapshot data branch and the
  SRAM branch arrive within 0.5 ps of each other (155.8 and 155.3 ps, at the
  inputs of ``clkbuf_0_snap_data_clk`` and ``clkbuf_0_g_cand[0].u_sram.clk``),
  but the tree below them takes 83 ps to the snapshot data registers and 116
  to 163 ps to the SRAM branch's sinks, which include the nine SRAM tap
  buffers. The steps that ``flow/post_cts.tcl`` adds after the tree builder
  keep the heads' arrivals: a gate that moves up its path gets as many
  buffers of the same master below it, and each arrival round puts the same
  buffer at every branch head, so that the mean over all sinks meets 1.1's.
  Nothing there balances one branch's sinks against another's, so the tree
  builder's coarse balance between gated branches stands, and in 1.2, with
  the gates moved, it left the small branches early (snapshot data 71
  registers, candidate data 134, power 366) and the large ones late.

What would mend it
------------------

An arrival round that aims each branch's own mean at the clock's target,
instead of putting the same buffer on every head, would lift the snapshot
data branch by about 30 ps and the candidate data and power branches by
about 20, from the table above. That would move the port registers' arrivals
and with them the ports' arcs, so it needs its own run, sign-off and arc
comparison. ``2026-12-24-branch-aim-trial.rst`` tries it as a what-if on this
run's tree-stage database only; it is not part of the flow, and release 1.2
stays as signed off.

The arrival offsets on the clean run
------------------------------------

The arrival rounds aim at 1.1's sign-off arrivals through offsets from the
flow's estimate to sign-off (``clk`` -6.0 ps at SS and -2.4 at FF, ``clk_csr``
-2.5 and -0.9) that were measured on the first 1.2 database. On the clean
run's database (``2026-12-24-clean-run-1.2.rst``) the flow's estimate after
the rounds (FLW-0943 in its 4_1_cts log) and sign-off's figure differ from
1.1's aim by:

.. list-table:: Error against 1.1's mean arrival, estimate at the tree stage and sign-off
   :header-rows: 1

   * - clock, corner
     - tree stage, with the offset (ps)
     - sign-off (ps)
   * - ``clk`` SS
     - -0.4
     - +0.6
   * - ``clk`` FF
     - -2.9
     - -2.0
   * - ``clk_csr`` SS
     - +3.3
     - +4.5
   * - ``clk_csr`` FF
     - -0.2
     - -0.2

The offsets held on the clean run within 1.2 ps.
