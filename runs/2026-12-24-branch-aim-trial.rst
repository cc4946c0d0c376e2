What-if: each branch of clk aimed at the clock's mean, on the 1.2 tree
=====================================================================

``2026-12-24-clock-skew-1.2.rst`` traces the skew of release 1.2 to the
arrival rounds of ``flow/post_cts.tcl``, which put the same buffer at every
branch head and so keep the tree builder's coarse balance between gated
branches. This what-if tries the mend it proposes on the tree-stage database
of the clean run, before routing and without timing repair, and measures skew
and idle power. It is a study: the flow, the design and release 1.2 do not
change, and nothing here is routed or signed off.

Commands and inputs
-------------------

The input is ``4_1_cts.odb`` of the clean run of b9ecf66
(``2026-12-24-clean-run-1.2.rst``), the tree after the flow's own rounds.

.. code-block:: text

   make branch-aim BRANCH_AIM_DATABASE=<clean run>/base/4_1_cts.odb BRANCH_AIM_OUT=<folder>/4_1_cts_aim.odb
   CHECK_TREE_ESTIMATE=1 make clock-groups CHECK_DATABASE=<clean run>/base/4_1_cts.odb       # and the trial's database
   CHECK_PARASITICS=<empty> python3 scripts/idle_split.py <database> --folder <folder> --bench .   # both databases

``scripts/branch_aim.tcl`` estimates the parasitics as ``flow/cts.tcl`` does
and reads each ``clk`` sink's arrival at SS. It groups the sinks by the first
clock gate above them (the free-running registers are one group). The target
is the mean over the flops, 283.9 ps in this estimate, so that the clock's mean
stays where the flow's rounds put it. A group more than 10 ps (half a buffer)
above the target loses its arrival buffer. A group more than 10 ps below it
gets one RVT BUFx12f at its head a round. Then the cells are legalized and the
database is written. It takes about 20 s. Run twice, by hand and by ``make``, it
printed the same figures.

The script was seen to fail: with no output named, on a database that does
not exist, and, in its first version, on the free-running group, which had
lost its arrival buffer and then fell below the target with no head left to
take a buffer (``the free-running group has 0 arrival buffers, not one``).
The script now lets a group move in one direction only, and it keeps the
loads of a bypassed buffer so that such a group can get a buffer again.

What it changed
---------------

It took out 2 arrival buffers, those of the free-running group and of the
SRAM gate's group. In one round it put one BUFx12f below each of 7 gates:
power, control, candidate data, result, snapshot data, candidate and
snapshot.

.. list-table:: Mean arrival of each ``clk`` group at SS, tree-stage estimate (ps)
   :header-rows: 1

   * - group
     - sinks
     - 1.2 tree
     - what-if
   * - free-running
     - 44
     - 295.3
     - 271.4
   * - ``u_sram_gate``
     - 1,132
     - 296.2
     - 279.7
   * - ``u_lane_gate``
     - 2,515
     - 287.2
     - 287.9
   * - ``u_trigger_gate``
     - 265
     - 280.3
     - 282.2
   * - ``u_control_gate`` (with its bank gates)
     - 817
     - 272.5
     - 294.1
   * - ``u_result_gate``
     - 30
     - 271.1
     - 292.9
   * - ``u_power_gate``
     - 366
     - 265.0
     - 286.2
   * - ``u_cand_data_gate``
     - 134
     - 265.2
     - 286.8
   * - ``u_snap_gate`` (with its bank gate)
     - 15
     - 263.1
     - 284.6
   * - ``u_cand_gate`` (with its bank gate)
     - 14
     - 259.2
     - 280.7
   * - ``u_snap_data_gate``
     - 71
     - 254.4
     - 275.9

Skew at each corner
-------------------

From ``make clock-groups`` with the tree-stage estimate. The mean is over
every sink. The last column is the port register farthest from that mean,
the quantity behind sign-off's port skew (limit 44.45 ps).

.. list-table:: ``clk`` at the tree stage, 1.2 against the what-if (ps)
   :header-rows: 1

   * - corner
     - database
     - mean
     - every sink
     - spread
     - port registers
     - farthest port register
   * - SS
     - 1.2 tree
     - 283.9
     - 247.2 to 317.3
     - 70.1
     - 247.2 to 296.3
     - 36.7
   * - SS
     - what-if
     - 286.4
     - 263.5 to 310.6
     - 47.1
     - 268.7 to 296.9
     - 17.7
   * - TT
     - 1.2 tree
     - 217.8
     - 193.7 to 245.4
     - 51.7
     - 193.7 to 228.1
     - 24.1
   * - TT
     - what-if
     - 220.4
     - 198.3 to 244.8
     - 46.5
     - 209.0 to 230.8
     - 11.4
   * - FF
     - 1.2 tree
     - 183.5
     - 165.3 to 210.9
     - 45.6
     - 166.0 to 193.6
     - 17.5
   * - FF
     - what-if
     - 186.3
     - 160.3 to 211.3
     - 51.0
     - 177.8 to 197.0
     - 10.7

Idle power
----------

``scripts/idle_split.py`` on both databases, with parasitics estimated from
placement (``CHECK_PARASITICS`` pointed at an empty folder, so that the
sign-off extraction of the final database is not read onto the tree). The
1.2 tree's figures equal those that the clean run recorded at this stage.

.. list-table:: Standard-cell power at the tree stage (mW)
   :header-rows: 1

   * - figure
     - 1.2 tree
     - what-if
   * - idle at SS
     - 1.4739
     - 1.4683
   * - idle at TT
     - 0.6837
     - 0.6764
   * - full load at SS
     - 26.5207
     - 26.5155
   * - ``clk`` free-running branch in idle at SS
     - 0.2972 (19 cells)
     - 0.2915 (18 cells)
   * - ``clk`` tree below the gates
     - 711 cells, 0 in idle
     - 717 cells, 0 in idle

The 7 new buffers stand below gates and draw nothing in idle; the free-running
branch has one buffer fewer. Idle power falls by 0.4% at SS.

What this shows, and what it does not
-------------------------------------

- Aiming each branch at the clock's mean halves the distance of the farthest
  port register from the mean at the tree stage: 36.7 to 17.7 ps at SS, 24.1
  to 11.4 at TT, 17.5 to 10.7 at FF. The skew over all sinks falls from 70.1
  to 47.1 ps at SS and from 51.7 to 46.5 at TT.
- At FF the skew over all sinks rises from 45.6 to 51.0 ps. The what-if
  decides at SS alone, and taking out the SRAM group's buffer moves that
  group's earliest sinks to 160.3 ps at FF. The flow's own rounds weigh SS and
  FF, and a round for each branch would have to do the same.
- The mean rises by 2.5 to 2.8 ps at every corner, since one buffer is
  coarse: the control and result groups overshoot by 10.2 and 9.0 ps. The flow's
  rounds would then aim the clock's mean at 1.1's again.
- This is the estimate of the tree stage. Routing and extraction added about
  10 ps of skew on the clean run, hold and setup repair were not run, and
  the port arcs would move. Only a full run with sign-off and the arc
  comparison can judge the mend. It was not made a part of the flow.
