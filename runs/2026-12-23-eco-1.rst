Closure ECO on the routed database, hold in both modes
======================================================

The last full run (flow commit 749cd10) left four small timing classes open at
sign-off: setup at SS in ``func`` (-4.9 ps), hold in ``func`` at TT and FF
(-6.6 and -9.9 ps on ``scan_in[7]`` into a ``clk_csr`` SI pin), hold in
``shift`` (-23.0 ps at FF on the AXI4-Lite inputs, output hold -1.8 ps), and
29 data pins over the 320 ps slew limit at SS. This record covers the
constraint change for ``shift``, hold repair in both modes after the tree, and
the first trials of the closure ECO as a stage of its own (``make eco``,
``flow/eco.tcl``). Every trial ran on copies of the release databases in
``build/eco`` (variant ``eco``), with the constraints of this commit.

Shift constraints
-----------------

In ``shift`` every input counted from ``clk``, so the AXI4-Lite inputs reached
their ``clk_csr`` registers through the 58 ps hold window between the two
clocks. On the tester both clock ports carry the same 4 ns clock, and the chip
logic that drives and samples the AXI4-Lite ports runs on the clock that
reaches our ``clk_csr`` port, as in mission mode. The ``csr_*`` ports and
``rst_csr_n`` now count from ``clk_csr`` in ``shift`` as well (40% of 4 ns, as
before), and the window stays on the paths between the two clocks inside the
block. Since every port now keeps its clock in both modes, the shift
constraints can be read over the functional ones in one OpenROAD session,
which the flow uses below.

``scan_en`` is held at 1 only when sign-off reads the file
(``SIGNOFF_MODE``), as ``func.sdc`` holds it at 0. Sign-off's ``slack``,
``electrical`` and ``constrained`` groups on the release ``5_route.odb`` with
these constraints (``build/eco/signoff_before``) found every endpoint of both
modes constrained, and the ``shift`` hold misses down to the one endpoint that
``func`` has too::

   fail hold/shift/FF: -0.009867 ns (at least 0), scan_in[7] to csr_rdata[14]$_DFF_P_/SI; 1 of 13178 endpoints miss
   fail pending/output_hold/shift/FF: nothing fails under the pending row cloister_srp:slack:output_hold/shift/FF: remove the row

Hold repair after the tree
--------------------------

``flow/post_cts.tcl`` now repairs hold against ``shift`` first and then setup
and hold against ``func``, with ``scan_en`` held at 0 in ``func`` as sign-off
holds it. Free, its 320 ps input budget into the ICGs' SE pins read as a
setup miss of -43 ps that neither mode has. In the shift pass the setup margin
is raised by 1,422 ps, the least that any path gains from ``func`` to
``shift`` (an AXI4-Lite port: 4,000 - 1,600 ps against 1,778 - 800 ps).

On the release ``4_cts.odb`` with estimated wires, the shift pass inserted 17
hold buffers, and one of them slowed a sibling branch of ``res_ready`` into
``u_sequencer.sram_open``: ``func`` setup at SS fell from +1.5 to -9.9 ps,
because the margin protects only the pins that a hold buffer loads. The
``func`` pass comes last for that reason and took it back to +10.0 ps. One
session, both corners (``build/eco/postcts_test3.out``):

.. list-table::
   :header-rows: 1

   * - step
     - ``func`` setup SS / FF (ps)
     - ``func`` hold SS / FF (ps)
     - ``shift`` hold SS / FF (ps)
   * - release ``4_cts.odb``, repaired in ``func`` by the flow of 749cd10
     - +1.5 / +113.7
     - +14.4 / +4.5
     - +14.4 / +4.5
   * - after the shift pass (17 hold buffers)
     - -9.9 / +113.7
     - +21.5 / +15.0
     - +14.4 / +4.5
   * - after the ``func`` pass
     - +10.0 / +113.7
     - +21.5 / +15.0
     - +21.5 / +15.0

The whole clock-tree stage with this hook has not been run yet.

Slew
----

The worst pin, ``_89283_/ENA`` (375.4 ps), is the enable of a nested lane
clock gate. Its net ``entry_valid`` runs from an INVx1 beside its register
112 um to the gate, and on to an AND gate on the way. Of the 56 clock gates of
the release tree, 23 have their enable driver more than 30 um away. The hook
after the tree now gives each such enable pin a BUFx4 of its own beside the
driver, so that the long wire is driven strongly and the driver keeps its short
local loads. A dry run of that step on the release ``4_cts.odb`` placed the
buffers as intended. It has not been through routing. The other misses are
SRAM write-data nets, which the ECO repairs on extracted wires.

Leakage recovery could also weaken the driver of a net that already broke a
limit without raising the count that it compared, so its put-back step now
returns every swapped driver of a breaking net, and a last guard undoes every
swap if recovery left any new setup, hold, slew or capacitance violation.

Closure ECO
-----------

The stage reads ``5_route.odb``, extracts it in a session of its own and reads
the SPEF back for each corner, takes out the fill, and repairs inside
incremental global routing: slew and capacitance (``repair_design``), setup and
hold in ``func``, hold in ``shift``, then setup and hold in ``func`` again. The
cells that repair left alone are locked through legalization. Every net whose
pins changed, or whose cells were added, resized or moved, loses its wires, as
do the nets of the cells beside them. Global routing ends, the detailed router
runs with no layer arguments, and fill and supplies follow. The stage writes
``6_1_fill.odb``, which the final stage starts from, then extracts that file in
another session and prints its timing in both modes.

Repair on the release database, at both corners in one session::

   [INFO FLW-0970] before the ECO, func: slow setup -3.9 ps, hold 4.3 ps; fast setup 113.2 ps, hold -9.6 ps; setup TNS -14.7 ps, slew 29, capacitance 0
   [INFO RSZ-0038] Inserted 10 buffers in 10 nets.
   [INFO RSZ-0051] Resized 23 instances: 1 up, 0 up match, 0 down, 22 VT
   [INFO RSZ-0032] Inserted 29 hold buffers.
   [INFO RSZ-0033] No hold violations found.

The first attempt (three threads) destroyed the wires of 395 nets. Detailed
routing took 8.8 minutes for pin access, 18.5 minutes for its first pass (1,471
markers) and 14.0 for the second (79), and then stopped::

   [ERROR DRT-1231] Pin g_snap\[0\].u_sram.write_data\[5\]$_DFF_P_/SE does not have access point

The second attempt (four threads, ``build/eco/eco_trial.log``) also took the
nets of the cells in the rows above and below each changed cell, 1,141 nets in
all, and the router finished in 37.1 minutes and six passes (3,151, 155, 37, 5,
5 and 0 markers), with no antenna violation. The stage took 46 minutes from
start to the written database. It then stopped on a garbled command after its
last report, because ``flow/eco.tcl`` had been edited (two comments) while it
ran and OpenROAD reads a script as it goes. The database and the reports had
been written by then. The retry on DRT-1231 was not needed in this attempt, so
it has not been exercised.

Sign-off's ``slack`` and ``electrical`` groups judged the release
``5_route.odb`` and the ECO's ``6_1_fill.odb``, both with the constraints of
this commit (``build/eco/signoff_before``, ``build/eco/signoff_after``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS before (ps)
     - setup WNS after (ps)
     - hold WNS before (ps)
     - hold WNS after (ps)
   * - ``func`` SS
     - -5.9 (11 endpoints)
     - +0.2
     - +1.9
     - +19.7
   * - ``func`` TT
     - +81.8
     - +81.6
     - -6.6 (1 endpoint)
     - +13.8
   * - ``func`` FF
     - +113.2
     - +113.1
     - -9.9 (1 endpoint)
     - +7.9
   * - ``shift`` SS
     - +574.3
     - +574.0
     - +1.9
     - +19.7
   * - ``shift`` TT
     - +632.8
     - +632.6
     - -6.6 (1 endpoint)
     - +13.8
   * - ``shift`` FF
     - +664.2
     - +664.1
     - -9.9 (1 endpoint)
     - +7.9

Slew at SS went from 29 pins over 320 ps (worst 375.4 ps at ``_89283_/ENA``)
to none (worst 314.5 ps at ``_57880_/A``), and capacitance stayed clean in
both. Output hold in ``shift`` passed before and after, so its pending row no
longer applies. The verdict of the after run lists only pending rows under
which nothing fails any more::

   fail pending/setup/func/SS: nothing fails under the pending row cloister_srp:slack:setup/func/SS: remove the row
   fail pending/slew/*: nothing fails under the pending row cloister_srp:electrical:slew/*: remove the row

The ECO's own extraction agreed with sign-off to within 2 ps (its last report:
``func`` slow setup +0.2 ps and hold +19.7 ps, fast hold +7.9 ps). The setup
figure at SS has 0.2 ps to spare, on the lane path from stage 4 to stage 5 that
the last run already showed at -2.2 ps.

Idle power at SS
----------------

``make idle-power`` now computes both windows of the workload at SS and TT
from the same VCDs and judges the ratio at SS. On the release final database
and its netlist simulation (``build/eco/idle_check``):

.. list-table::
   :header-rows: 1

   * - corner
     - full load, standard cells (mW)
     - idle, standard cells (mW)
     - ratio
   * - SS (judged)
     - 30.19
     - 4.28
     - 14.2%
   * - TT
     - 34.84
     - 3.38
     - 9.7%

At SS the idle window's combinational power is 0.50 mW against 0.07 mW at TT,
which is leakage, while switching power at full load is lower at 0.63 V. The
margin to the 15% limit is small, and the clock-tree change of this closure
will move it.

Not run
-------

- The clock-tree stage with the new hook (shift hold pass, enable buffers) has
  not run end to end. Its steps ran alone on the release ``4_cts.odb``.
- The final stage on the ECO's database was run as far as the end of
  leakage recovery and then stopped, to free its threads. Its SDC was the
  release's ``5_route.sdc``, in which ``scan_en`` is still free, so its setup
  figure is the ``scan_en`` path. Recovery moved 3,710 cells to RVT, put 5
  drivers back for slew, and added no violation in its own timing::

     [INFO FLW-0961] before recovery: setup WNS -43.8 ps, TNS -202.3 ps, hold WNS 7.9 ps, slew 0, capacitance 0
     [INFO FLW-0963] 5 drivers put back for slew or capacitance
     [INFO FLW-0965] after recovery: setup WNS -43.8 ps, TNS -202.2 ps, hold WNS 7.9 ps, slew 0, capacitance 0

  Sign-off did not judge the recovered database, and TT leakage and the Vt
  mix were not measured on it.
- Hand-off views, DRC and LVS of the ECO's database were not run.
- The CI constraint check reads each SDC with ``SIGNOFF_MODE`` set, so in
  ``shift`` it now holds ``scan_en`` at 1, and OpenSTA, which passes no clock
  edge through an ICG whose SE pin is held at 1, leaves 10,380 endpoints
  unconstrained there (``build/eco/ci_check_shift.log``). Sign-off's own
  ``constrained`` group passes both modes. That check has to read the shift
  constraints as the flow does before CI passes again.
