=================
Integration notes
=================

Cloister-SRP is a flat hard macro of 219.33 x 138.58 um, placed once per
radio, so the chip carries three identical instances. The instances share
nothing: each has its own clocks, resets, MAC, stream, register and scan
ports and its own supply bumps. These notes give what the chip must provide to
each instance and what the hand-off views contain. Port behaviour is in
:doc:`interface`.

Figures come from one of two runs, and each section says which:

* the first full sign-off run (flow commit 749cd10), whose database is the
  release reference until the closure run replaces it. Its RTL still drives
  ``trig_ready`` from ``rst_n`` within the cycle and its clock tree and power
  grid are the ones that closure is rebuilding, so its figures show the
  form of each figure, not the final value.
* the final ``make signoff`` run that closure ends on. Its figures are marked
  *final run* below and are entered when that run exists.

Clocks
======

Each instance takes ``clk`` at 1.125 GHz (889 ps) and ``clk_csr`` at
562.5 MHz, divided from ``clk`` by the chip's clock controller. The block has
no asynchronous clock and no synchronizer, so the two clocks must arrive as
one synchronous family:

* Each rising edge of ``clk_csr`` must coincide with a rising edge of ``clk``.
* At the block's ports each ``clk_csr`` edge must lie within 50 ps of its
  ``clk`` edge, either way, at every corner. The block's paths between the two
  domains are closed against both ends of this window (setup at SS, hold at
  FF). They are internal, so the Liberty models do not show them, and chip
  timing cannot catch a larger offset.

In scan shift both clock ports take the same 250 MHz test clock, again within
50 ps of each other.

Insertion delay
---------------

The insertion delay is measured from each clock port to the clock pins of the
flops and SRAMs, without derates, by ``make clock-report``. The specification
allows at most 350 ps for ``clk`` at SS.

.. list-table:: Insertion delay, first full sign-off run (flow commit 749cd10)
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - ``clk``
     - SS
     - 5,842
     - 347.6
     - 383.0
     - 77.2
   * - ``clk``
     - TT
     - 5,842
     - 273.2
     - 305.3
     - 65.3
   * - ``clk``
     - FF
     - 5,842
     - 236.1
     - 267.1
     - 59.8
   * - ``clk_csr``
     - SS
     - 283
     - 361.1
     - 368.2
     - 39.0
   * - ``clk_csr``
     - TT
     - 283
     - 272.7
     - 279.9
     - 33.3
   * - ``clk_csr``
     - FF
     - 283
     - 222.7
     - 230.3
     - 30.9

*Final run:* the same table from ``make clock-report`` on the final database.
The first run's maximum of 383.0 ps at SS is over the 350 ps limit, and its
SRAM branch is what closure is restructuring.

Port budgets count from the mean clock arrival at the block's registers, taken
with the 5% derates as the midpoint of each register's early and late arrival
(the ``mean_clock_arrival`` of the sign-off SDC helper). This is the delay that
the chip must add to its own clock arrival at the block's clock pin to find
the edge at which the block's port registers launch and capture. On the first
run's database it is:

.. list-table:: Mean arrival that the port budgets count from, first full sign-off run
   :header-rows: 1

   * - Corner
     - ``clk`` (ps)
     - ``clk_csr`` (ps)
   * - SS
     - 339.0
     - 356.1
   * - TT
     - 266.9
     - 269.1
   * - FF
     - 231.0
     - 219.7

These come from the block sessions of ``scripts/model_check.tcl`` (recorded in
``runs/2026-12-23-handoff-1.rst``). *Final run:* the same table.

Resets
======

``rst_n`` belongs to ``clk`` and ``rst_csr_n`` to ``clk_csr``. Both are
synchronous and active low and must be delivered already aligned to their
clocks, within the port budgets below.

.. list-table:: Reset lengths
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - sequencer, ingress, pipeline, power control, result port, loaded bits,
       error bits, decision records and the decision count
   * - ``rst_csr_n``
     - 4 ``clk_csr`` cycles
     - the writable configuration and the AXI4-Lite handshakes

SRAM contents survive both resets. At power-up both resets must be asserted
for at least these lengths with the clocks running, because every flop is
reset synchronously. The two may be asserted and released independently, in
any order. A core reset clears the loaded state of every memory, so the
sounding and beamforming units must send all nine packets again before a
trigger can succeed. After scan, both resets must be applied before
functional use.

Each reset is registered once at its port, and the logic takes the registered
copy, so the logic enters and leaves reset one edge after the port. The
ready and valid outputs of the ports sample the reset port itself, one edge
ahead of the logic that they guard. Seen from the chip:

* the readies and valids fall in the cycle after the first edge that samples
  the reset low, and no transfer completes at any later edge while the reset
  is low,
* a transfer that completes at that first edge is taken and then dropped with
  the rest of the state (a trigger taken there gets no result),
* the readies rise in the cycle after the first edge that samples the reset
  high, and the first transfer completes at the edge after that.

``trig_ready`` also falls during ``rst_csr_n``, because a trigger copies the
configuration. Its flop is on ``clk`` and samples the registered ``clk_csr``
copy, so it follows ``rst_csr_n`` one ``clk`` edge after the AXI4-Lite readies.
A trigger can still be taken one ``clk`` edge after the first ``clk_csr`` edge
that samples ``rst_csr_n`` low, and the first trigger after the reset is taken
two ``clk`` edges after the first ``clk_csr`` edge that samples it high. The edge-by-edge behaviour of both resets is tabulated in the
specification (:doc:`spec`, Resets).

Port budgets
============

Budgets are input and output delays that count from the mean arrival above.
The chip must meet them with the driver and load stated, which are the
specification's locked port limits.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - Driver
     - Load
   * - ``snap_*``, ``cand_*``
     - ``clk``
     - 445 ps
     - ``BUFx2_ASAP7_75t_R``
     - 10 fF
   * - ``trig_*``, ``res_*``
     - ``clk``
     - 320 ps
     - ``BUFx2_ASAP7_75t_R``
     - 5 fF
   * - ``csr_*``, ``rst_csr_n``
     - ``clk_csr``
     - 800 ps
     - ``BUFx2_ASAP7_75t_R``
     - 5 fF
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - ``clk``
     - 320 ps
     - ``BUFx2_ASAP7_75t_R``
     - 5 fF
   * - ``clk``, ``clk_csr``
     -
     -
     - ``BUFx2_ASAP7_75t_R``
     -

In ``shift`` every port has 40% of the 4 ns test period (1,600 ps) with the
same driver and 5 fF. The AXI4-Lite ports and ``rst_csr_n`` count from
``clk_csr`` in both modes, and every other port from ``clk``. Every minimum
delay is 0, so the chip must hold each input until the mean arrival that
follows its clock edge at the block's pin.

``scan_en`` must be held at 0 in ``func`` and at 1 in ``shift``. The
``func`` constraints hold it at 0, so no budget applies to it there.

Pins
====

Every signal pin is a stub of 0.024 x 0.084 um at the die edge, on M4 along
the west and east edges and on M5 along the north edge. The south edge has no
pin. Pins stand on a pitch of at least 0.096 um, two routing tracks of M4 or
M5.

.. list-table:: Pin placement, first full sign-off run (distances from the lower left corner)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span
   * - west
     - M4
     - ``snap_*`` (70) and ``cand_*`` (133), interleaved
     - y = 32.3 to 92.7 um
   * - north
     - M5
     - ``res_*`` (34) and ``trig_*`` (34)
     - x = 22.0 to 103.6 um
   * - north
     - M5
     - ``clk_csr``, ``rst_csr_n``, ``rst_n``, ``clk``
     - x = 105.7 to 106.0 um
   * - north
     - M5
     - ``csr_*`` (98)
     - x = 115.7 to 208.3 um
   * - east
     - M4
     - ``scan_en``, ``scan_in``, ``scan_out`` (33)
     - y = 2.5 to 135.2 um

The exact places are in the LEF. *Final run:* the spans above, which follow
the pin placer, are checked against the final LEF.

Supplies and IR drop
====================

Signals use M2 to M7. M8 and M9 carry only the block's grid, and the supply
pins are the block's M9 straps, which run vertically over the full height of
the core. In the first run's database there are ten straps a rail, 1.6 um wide
on a 21.6 um pitch, VDD and VSS side by side. *Final run:* strap width, pitch
and count of the rebuilt grid.

The chip feeds each instance from bumps above it. The block's IR analysis
assumes bumps on a 50 um grid in the block's own frame, at x = 25, 75, 125 and
175 um and y = 25, 75 and 125 um from its lower left corner, with VDD where
column plus row is even and VSS where it is odd. ``scripts/bump_sources.py``
connects each bump to the nearest M9 strap of its own rail, at the bump's
height.

.. list-table:: Bumps assumed over each instance (block frame)
   :header-rows: 1

   * - y (um)
     - x = 25
     - x = 75
     - x = 125
     - x = 175
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS

The pattern turns with the instance. A mirrored instance needs the bumps at
the mirrored places, and since the grid has four columns, mirroring about the
vertical axis (``MY``) or turning by 180 degrees puts VSS where an unmirrored
instance would have VDD. Mirroring about the horizontal axis (``MX``) keeps
each rail on its bumps.

The specification limits the static drop to 3% a rail at SS, 18.9 mV at
0.63 V, measured from these bumps at full load, with each 256x64 SRAM counted
at 3 mW or more and each 256x128 at 5 mW or more. That 3% is the block's share
of the chip's budget. Drops at the two levels add, so the chip must hold the
drop from its package to these bumps within what remains of its own budget
after 3%. If the chip's SRAMs or bump pitch differ from these assumptions,
the block's analysis must be repeated.

*Final run:* the drop on VDD and VSS at SS with its split by layer. The first
run measured 8.83% on VDD and 10.41% on VSS at TT with the old SRAM power, on
the grid that closure is rebuilding, so those figures do not carry over.

Placement of the three instances
================================

The LEF obstructs M1 to M9 over the whole outline, so no chip wire and no
chip cell may cross an instance. The chip's own routing stops at the pins,
which leave the edge straight on M4 (west and east) and M5 (north). Chip
cells and macros may abut the outline, because the block keeps about 2 um
between the die edge and its own rows on every side.

* The edge that carries pins must face a routing channel wide enough for its
  nets: the west edge takes 203 stream nets over about 60 um, the north edge
  170 nets and the east edge 33 scan nets. Two instances may abut only along
  their south edges, which carry no pin.
* The sounding and beamforming units sit best on the stream side and the MAC
  and register bus on the north side. An instance may be mirrored about
  either axis (``MX``, ``MY``) or turned by 180 degrees (``R180``), as the
  LEF's ``SYMMETRY X Y`` allows. It must never be turned by 90 degrees: the M4
  and M5 pins, the M8 and M9 straps and the chip's layer directions would
  then cross.
* Each instance needs its own bump pattern as described above, in its own
  orientation.

Scan
====

Each instance has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, with
one shared ``scan_en``. The flops are SDFH cells with only a QN output, so
every stage inverts, and a chain of odd length returns its input inverted.
The clock gates take ``scan_en`` on their test pin and pass the clock while it
is 1.

Fifteen chains hold only ``clk`` flops. One chain starts with all the
``clk_csr`` flops and continues with ``clk`` flops behind a lock-up latch
(``scan_lockup_latch``, a ``DLLx1`` latch on the clock of the last
``clk_csr`` flop, transparent while that clock is low). In ``shift`` both
clock ports carry the same test clock, so the latch holds the last
``clk_csr`` bit for half a period and the 50 ps window cannot race it into
the first ``clk`` flop. All 16 chains are balanced to within 10% of each
other.

.. list-table:: ``scan_en`` by mode
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - ``clk`` at 889 ps and ``clk_csr`` at 1,778 ps
   * - ``shift``
     - 1
     - the same 4 ns test clock on ``clk`` and ``clk_csr``

The order of the flops in each chain, the chain's domains and its length are
in ``cloister_srp_scan_chains.txt`` of the hand-off. *Final run:* chain
lengths, and the index of the chain that crosses from ``clk_csr`` to ``clk``.
The first run, which kept one domain a chain, had chains of 283 to 389 flops,
all of which shifted end to end in the project's scan simulation.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff`` from the final
database (``make signoff`` runs it after the sign-off command). The views are
build products and are not committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents and use
   * - ``cloister_srp.gds``
     - the layout with its filler and decap cells, for the chip's GDS merge
       and DRC
   * - ``cloister_srp.lef``
     - the abstract for floorplanning and routing: outline, signal pins as
       placed, VDD and VSS as the M9 straps, M1 to M9 obstructed
   * - ``cloister_srp_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the late timing model of each corner, for setup (``read_liberty -max``)
   * - ``cloister_srp_SS_early.lib``, ``_TT_early.lib``, ``_FF_early.lib``
     - the early timing model of each corner, for hold (``read_liberty -min``)
   * - ``cloister_srp.v``
     - the routed netlist without fill, tap and decap cells, for flat chip
       timing with the SPEF and for gate-level simulation
   * - ``cloister_srp_pg.v``
     - the routed netlist with VDD and VSS on every cell, decaps included and
       fill and taps left out, for chip LVS
   * - ``cloister_srp_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the parasitics that sign-off extracted for each corner (the flow's own
       extraction when sign-off's is older than the database), for flat chip
       timing. The kit has one set of extraction rules, so the three files
       hold the same values.
   * - ``cloister_srp_func.sdc``, ``cloister_srp_shift.sdc``
     - the constraints of each mode as sign-off read them, with the port
       budgets resolved to a reference register near the mean arrival at
       SS, for timing the block alone
   * - ``cloister_srp_scan_chains.txt``
     - the flops of each scan chain in shift order, for the test program
   * - ``logs/``
     - the sessions that wrote the views

Timing models
-------------

The models are of the ``func`` mode at SS (0.63 V, 100 C), TT (0.7 V, 25 C)
and FF (0.77 V, 0 C). Each one holds, for every port, the setup and hold
checks against ``clk`` or ``clk_csr`` and the clock-to-output tables against
load (1.44 to 92.16 fF), the insertion of both clock pins
(``min_clock_tree_path`` and ``max_clock_tree_path``), the leakage of the
corner, VDD and VSS as supply pins, and the outline's area (30,395.8 um2).
``scan_en`` and ``scan_in`` keep their checks, and the chip holds
``scan_en`` at 0 by case analysis in ``func``.

Note the following when using them:

* The checks and clock-to-output figures already contain the block's 5% OCV
  and the 10% on the SRAMs. The chip must not derate the model's arcs again.
* The checks are single values, taken at the slew that the locked driver
  (``BUFx2_ASAP7_75t_R``) gives at each port. A slower driver lengthens the
  real setup path a little beyond what the model shows.
* The checks and tables count from the clock edge at the block's clock pin.
  The insertion arcs are nominal, without derates, and serve clock tree
  balancing only.
* The late and early models differ only in their clock-to-output tables. The
  writer of OpenROAD gives one table an arc, so a hold analysis with one
  model would take the latest arrival as the earliest.
* The SRAMs have a typical view only, so every model figure on an SRAM path
  and the SRAMs' share of the leakage are estimates at SS and FF.

On the first run's database, timed in the same context as the routed block,
the models came within 5 ps of the block on every ``clk`` port and every
register output at every corner. The AXI4-Lite inputs were off by up to
28 ps at SS, both ways, because their nets inside the block are long and the
chip's driver sees them as one lumped capacitance. Their hold slack in the
block is larger than that error at every corner. The comparison, port by
port, is recorded in ``runs/2026-12-23-handoff-1.rst``. *Final run:* the same
comparison.

Not checked
===========

* The kit has SRAM views at TT only. Every SRAM timing figure at SS and FF
  takes the typical view with a 10% derate, and the SRAM leakage is the
  typical figure at every corner.
* The kit has no LVS deck. Sign-off traces the metal to the cells' pins with
  the SRAMs as black boxes, so ``cloister_srp_pg.v`` has not been compared
  with the GDS by a device-level LVS.
* The kit's DRC deck runs on a sample of windows (62 of 308 in the first
  run), so the GDS has not been checked whole.
* The kit's LEF has no antenna figures, so the abstract has none either, and
  the chip's antenna check cannot see the block's gate area at its pins.
* There is no model of ``shift``. Scan timing at chip level must use the
  netlist with the SPEF and ``cloister_srp_shift.sdc``.
* The three instances have not been timed together in a flat chip context,
  and the 50 ps window between ``clk`` and ``clk_csr`` is not checked by the
  models.
