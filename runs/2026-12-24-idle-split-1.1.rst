Idle power of release 1.1 by register group and clock-tree level
=================================================================

Release 1.2 must halve the idle standard-cell power of 1.1 at SS. Before
changing the clock we split 1.1's idle power by where it is spent, on the
final database of the clean run of c608834 (``release_1_1/6_final.odb``)
with its sign-off extraction. The new ``make idle-split`` does this with the
idle-power check's own netlist simulation, workload, windows and power
sessions:

.. code-block:: text

   CHECK_PARASITICS=<sign-off run>/cloister_srp_1_1/parasitics \
     python3 scripts/idle_split.py <clean run>/release_1_1/6_final.odb --folder build/idle_split_1_1 --bench .

This is the command that ``make idle-split`` runs, with another folder. It
ran with 4 threads in Verilator and OpenROAD and took 9.6 minutes. The
Verilator binary had already been built in that folder, which took another
8 minutes.

How cells are classified
------------------------

Each power session opens the database and reads the VCD exactly as
``idle_power.tcl`` does, and then traces the ``clk`` and ``clk_csr`` nets
from their ports through buffers, inverters and ICGs down to the clock pins.
Root gates are the ICGs of the top's ``u_*_gate`` instances. The other ICGs
are synthesis's bank gates. A buffer that drives a root gate, however far
up, is in the trunk. The other ``clk`` buffers are either in the
free-running branch or below a gate. Registers are free-running, below a
gate, or on ``clk_csr``. The free-running registers are then put in units by
their names in the flat netlist. Every other cell is other logic, and the
leakage of every cell forms one row.

The script fails when a clock net reaches a cell that is no buffer, gate,
register or SRAM, when a register hangs on neither tree, when it finds no
root gate, when a free-running register matches no unit, and when the rows
miss the report's standard-cell total by more than 0.1%. In this run the
rows matched the total to 0.0001 mW in all four sessions.

Note that OpenSTA books the switching power of a net to the cell that drives
it. The clock-pin load of registers and gates therefore appears in the
buffer rows, and the register and gate rows hold the cells' own internal
power.

Results
-------

The windows are those of the clean run: load 1,208.151 to 17,741.194 ns
(18,597 cycles), idle 18,008.473 to 35,788.473 ns (20,000 cycles). The
totals and the ratios are exactly those of that run's idle-power check.

.. list-table:: Standard-cell power of 1.1 (clean run of c608834)
   :header-rows: 1

   * - window
     - SS (mW)
     - TT (mW)
   * - idle
     - 3.5587
     - 3.1955
   * - full load
     - 27.3163
     - 32.5338
   * - idle against full load
     - 13.0%
     - 9.8%

The target for 1.2 is therefore at most 1.779 mW idle at SS, and full load
at SS at most 27.3163 mW.

.. list-table:: Idle power of 1.1 by group (share of the SS total)
   :header-rows: 1

   * - group
     - cells
     - SS (mW)
     - TT (mW)
     - share
   * - free-running registers: sequencer
     - 44
     - 0.0531
     - 0.0644
     - 1.5%
   * - free-running registers: result port
     - 53
     - 0.0624
     - 0.0760
     - 1.8%
   * - free-running registers: records (``u_collect``)
     - 669
     - 0.7981
     - 0.9611
     - 22.4%
   * - free-running registers: register file, ``clk`` part
     - 6
     - 0.0070
     - 0.0086
     - 0.2%
   * - free-running registers: ingress handshake front
     - 27
     - 0.0321
     - 0.0388
     - 0.9%
   * - free-running registers: gate enables
     - 5
     - 0.0059
     - 0.0072
     - 0.2%
   * - free-running registers: reset (``core_rst_n``)
     - 1
     - 0.0011
     - 0.0014
     - 0.0%
   * - free-running registers: other
     - 0
     - 0
     - 0
     - 0.0%
   * - root gates
     - 7
     - 0.0054
     - 0.0036
     - 0.2%
   * - bank gates on ``clk``
     - 6
     - 0.0027
     - 0.0020
     - 0.1%
   * - ``clk`` buffers above the root gates (trunk)
     - 14
     - 0.2667
     - 0.2617
     - 7.5%
   * - ``clk`` free-running branch
     - 106
     - 1.2028
     - 1.2836
     - 33.8%
   * - ``clk`` tree below the gates
     - 597
     - 0
     - 0
     - 0.0%
   * - registers below the gates
     - 4,589
     - 0
     - 0
     - 0.0%
   * - ``clk_csr`` tree (one bank gate included)
     - 45
     - 0.1860
     - 0.1996
     - 5.2%
   * - ``clk_csr`` registers (scan lockup latch included)
     - 285
     - 0.1504
     - 0.1812
     - 4.2%
   * - other logic
     - 48,987
     - 0
     - 0
     - 0.0%
   * - leakage, every cell
     -
     - 0.7851
     - 0.1063
     - 22.1%
   * - total
     -
     - 3.5587
     - 3.1955
     - 100%

The same table for the load window is in ``idle_split.txt`` of the run
folder. Under load the cells below the gates take 11.3 mW at SS (41.5%) and
other logic 12.7 mW (46.4%).

What the table says
-------------------

Gating works wherever it exists: everything below a gate and all the logic
take nothing in idle. The idle power is the free-running ``clk``, 2.44 mW
(68.5%) in its registers, branch and trunk, then the ``clk_csr`` tree and
registers, 0.34 mW (9.5%), and leakage, 0.79 mW (22.1%). Leakage is a
floor that no clock change removes, and it is higher in idle than under load
(0.55 mW at SS), since the kit's leakage depends on the state of each
cell's inputs. With it in place, dynamic idle power must drop from 2.77 mW to below 0.99 mW.

The order of the work follows from the rows:

1. The records. 669 of the 805 free-running registers belong to
   ``u_collect``. These are ``result_interference`` (512), ``result_signal``
   (128), ``result_code`` (24), ``result_feasible`` (4) and one more, all
   loaded only during a decision. They take 0.80 mW themselves. The
   free-running branch (45 ``BUFx16f`` and 18 ``BUFx24`` among its 106 cells)
   exists to drive the 805 free-running registers. If its power scales
   with its sinks, about 1.0 mW of its 1.20 mW goes with the records, so
   the records cost about 1.8 mW in all. That figure is an estimate, since
   the split does not share a buffer among the units below it.
2. The ``clk_csr`` tree and registers, 0.34 mW, behind a ``clk_csr`` gate.
3. The trunk, 0.27 mW. Eight of its fourteen buffers are the tree builder's
   ``delaybuf_*_clk`` (``BUFx24``) ahead of the shallower root gates. Delay
   below the gates would switch only while they run.
4. The rest of the free-running registers (sequencer, result port, register
   file, ingress front, gate enables and reset: 136 registers, 0.16 mW)
   and the part of the branch that drives them. Most of them belong to the
   wake set, which stays free-running.

Steps 1 and 2 alone would leave about 1.4 mW at SS (40% of 1.1), by the
same estimate. The gate clock pins cost nothing that matters (0.008 mW for
13 gates). Four of the six bank gates on ``clk`` hang on the free-running
branch below ``clkbuf_0_clk``, and two hang below ``u_snap_gate`` and
``u_cand_gate``.

Failing case
------------

The script was run on a copy of the database in which the seven root gates
were renamed (``u_snap_gate.u_cell`` to ``snap_clock_gate`` and so on). It
simulated that database's netlist and then stopped in the first power session
with exit status 1:

.. code-block:: text

   idle_power: SS standard cells 26.6905 mW (sequential 8.0638, combinational 12.8483, clock 5.7785), ...
   idle_split: FAIL no root gate (an ICG in a u_*_gate instance) on the clk tree

What was not checked
--------------------

No second tool checks the split. Only the sum against the report's total
was checked, and the classification was checked by the counts (805
free-running registers, 284 ``clk_csr`` registers and the lockup latch, as
in the plan). The sign-off extraction was used. It is the flow's
``6_final.spef``, which the clean run's idle-power check read, except for its
date line. The script is not part of ``make project-checks``.

``scripts/idle_power.py`` now keeps its setup, workload run, window dump and
power session in functions that both scripts call. This run used all of
them, but the idle-power check itself was not run again after that change.
