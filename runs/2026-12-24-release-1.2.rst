Release 1.2
===========

Release 1.2 is the database of the clean ``make signoff`` of b9ecf66
(``runs/2026-12-24-clean-run-1.2.rst``). The release bars were run on it
from a checkout of 34a8285 in the same clone, which adds the records, the
arc table and the empty pending list to b9ecf66 and leaves every flow input
unchanged:

.. code-block:: text

   signoff run signoff/cloister_srp.toml --release -j 10 --out build/release_signoff
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 138 s
   PASS  bench        15 of 15 items passed, 124 s
   PASS  clocks       16 of 16 items passed, 294 s
   PASS  mutants      2 of 2 items passed, 724 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cloister_srp: 30 passed; not applicable: antenna, rebuilt, levels, faults

(six of the 30 passing groups shown). It took 730 s. ``record`` compared the
run's main figures with ``runs/signoff.csv`` of the clean run. No pending row
is open. The hand-off views of the release are those that ``make handoff``
wrote in the clean run; ``make model-check`` passed on them at SS, TT and FF,
and ``make lef-compare`` found the LEF's outline and pins equal to 1.1's with
nothing else differing. The release is named by the commit that adds this
record. The repository holds no release tag.

Idle power by group on the released database
--------------------------------------------

``make idle-split`` on the released 6_final.odb (the flow's extraction; its
totals equal those of the clean run's idle-power check), beside 1.1's split
of ``2026-12-24-idle-split-1.1.rst``. Idle window 18,008.473 to
35,788.473 ns (20,000 cycles), as in 1.1.

.. list-table:: Idle standard-cell power by group, 1.2 against 1.1
   :header-rows: 1

   * - group
     - 1.2 cells
     - 1.2 SS (mW)
     - 1.2 TT (mW)
     - 1.1 SS (mW)
   * - free-running registers: sequencer
     - 3
     - 0.0036
     - 0.0043
     - 0.0531
   * - free-running registers: result port
     - 1
     - 0.0012
     - 0.0014
     - 0.0624
   * - free-running registers: records
     - 0
     - 0
     - 0
     - 0.7981
   * - free-running registers: register file, ``clk`` part
     - 6
     - 0.0071
     - 0.0086
     - 0.0070
   * - free-running registers: ingress front
     - 27
     - 0.0320
     - 0.0388
     - 0.0321
   * - free-running registers: gate enables
     - 6
     - 0.0071
     - 0.0086
     - 0.0059
   * - free-running registers: resets
     - 1
     - 0.0016
     - 0.0020
     - 0.0011
   * - root gates
     - 10
     - 0.0075
     - 0.0052
     - 0.0054
   * - bank gates
     - 5
     - 0
     - 0
     - 0.0027
   * - ``clk`` trunk above the root gates
     - 3
     - 0.0718
     - 0.0727
     - 0.2667
   * - ``clk`` free-running branch
     - 19
     - 0.3071
     - 0.3020
     - 1.2028
   * - ``clk`` tree and registers below the gates
     - 711 and 5,350
     - 0
     - 0
     - 0
   * - ``clk_csr`` tree
     - 81
     - 0.1295
     - 0.1297
     - 0.1860
   * - ``clk_csr`` registers
     - 286
     - 0.0026
     - 0.0032
     - 0.1504
   * - other logic
     - 49,598
     - 0
     - 0
     - 0
   * - leakage, every cell
     -
     - 0.8320
     - 0.1121
     - 0.7851
   * - total
     -
     - 1.4034
     - 0.6885
     - 3.5587

Under load the same script gives 27.1433 mW at SS and 32.3117 mW at TT
(1.1: 27.3163 and 32.5338). Idle is now 59.3% leakage at SS; the free-running
``clk`` branch (0.31 mW) and the ``clk_csr`` tree (0.13 mW) are the largest
dynamic rows left.
