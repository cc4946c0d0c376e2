=================
Integration notes
=================

Cloister-SRP is a flat hard macro of 219.33 x 138.58 um, placed once per
radio, so the chip carries three identical instances. The instances share
nothing: each has its own clocks, resets, MAC, stream, register and scan
ports and its own supply bumps. This page gives what the chip must provide to
each instance and what the hand-off views contain. Port behaviour is in
:doc:`interface`.

Every figure here comes from the clean ``make signoff`` of commit 3cae1d9
(record ``runs/2026-12-23-route-6.rst``, sign-off figures in
``runs/signoff.csv``), and the timing models were checked against that
database as recorded in ``runs/2026-12-23-handoff-3.rst``. The block is
signed off at that commit. The sign-off command gave SIGNOFF PASS with its 28
applicable checks passing, the model check passed at SS, TT and FF, and the
project's own checks (scan shift, four-state, clock report, Vt mix, idle
power, leakage and SRAM power) passed in the same run.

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
flops and SRAMs, without derates, by ``make clock-report``. The
specification allows at most 350 ps for ``clk`` at SS, and the block reaches
317.5 ps.

.. list-table:: Insertion delay, clean run of 3cae1d9 (``runs/2026-12-23-route-6.rst``)
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - ``clk``
     - SS
     - 5,395
     - 277.4
     - 317.5
     - 57.1
   * - ``clk``
     - TT
     - 5,395
     - 215.3
     - 255.7
     - 56.3
   * - ``clk``
     - FF
     - 5,395
     - 183.8
     - 224.8
     - 58.8
   * - ``clk_csr``
     - SS
     - 284
     - 292.0
     - 304.1
     - 15.3
   * - ``clk_csr``
     - TT
     - 284
     - 219.4
     - 228.4
     - 11.9
   * - ``clk_csr``
     - FF
     - 284
     - 178.2
     - 185.5
     - 10.1

The latest ``clk`` sink at TT and FF is the clock pin of the SRAM
``g_cand[3].u_sram.u_macro``, and at SS the register
``g_cand[0].u_sram.read_pending``. The SRAM clock pins' load comes from the
typical-only SRAM Liberty, so the ``clk`` figures are estimates at SS and FF.

Port budgets count from the mean clock arrival at the block's registers, as
sign-off's clocks group measures it with the 5% derates in. This is the delay
that the chip must add to its own clock arrival at the block's clock pin to
find the edge at which the block's port registers launch and capture. The
port registers lie close to it: sign-off's port skew is at most 28.2 ps from
the mean for ``clk`` and 12.0 ps for ``clk_csr`` (both at SS).

.. list-table:: Mean arrival that the port budgets count from, clean run of 3cae1d9 (sign-off's ``clock_arrival`` figures)
   :header-rows: 1

   * - Corner
     - ``clk`` (ps)
     - ``clk_csr`` (ps)
   * - SS
     - 270.2
     - 287.8
   * - TT
     - 209.9
     - 216.4
   * - FF
     - 179.6
     - 175.9

The figures are the same in ``func`` and ``shift``, and the block sessions of
the model check measured the same values to 0.1 ps.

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
two ``clk`` edges after the first ``clk_csr`` edge that samples it high. The
edge-by-edge behaviour of both resets is tabulated in the specification
(:doc:`spec`, Resets).

Port budgets
============

Budgets are input and output delays that count from the mean arrival of
each clock, given above.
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

.. list-table:: Pin placement in the LEF of the clean run of 3cae1d9 (distances from the lower left corner)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span
   * - west
     - M4
     - ``snap_*`` (70) and ``cand_*`` (133), interleaved
     - y = 41.1 to 93.2 um
   * - north
     - M5
     - ``res_*`` (34) and ``trig_*`` (34)
     - x = 22.0 to 103.6 um
   * - north
     - M5
     - ``rst_csr_n``
     - x = 105.7 um
   * - north
     - M5
     - ``clk_csr``, ``clk``, ``rst_n``
     - x = 112.6 to 113.6 um
   * - north
     - M5
     - ``csr_*`` (98)
     - x = 115.7 to 208.3 um
   * - east
     - M4
     - ``scan_en``, ``scan_in``, ``scan_out`` (33)
     - y = 2.5 to 129.8 um

That is 203 pins on the west edge, 170 on the north edge and 33 on the east
edge. The pin placer sets the exact places, so they can move from run to run,
and the LEF is the reference.

Supplies and IR drop
====================

Signals use M2 to M7. M8 and M9 carry only the block's grid, and the supply
pins are the block's M9 straps, which run vertically from y = 2.15 to
136.36 um. The LEF of the clean run of 3cae1d9 has 34 VDD and 35 VSS straps,
each 2 um wide, with the straps of one rail on a 6.25 um pitch and 1 um
between neighbouring VDD and VSS straps.

.. list-table:: Power grid (``flow/pdn.tcl``)
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a rail (um)
     - Note
   * - M9
     - vertical
     - 2.0
     - 6.25
     - supply pins, fed from the bumps
   * - M8
     - horizontal
     - 2.0
     - 6.25
     - a VDD strap just below and a VSS strap just above each bump row
   * - M7
     - vertical
     - 0.544
     - 5.4
     -
   * - M6
     - horizontal
     - 0.288
     - 5.4
     -
   * - M5
     - vertical
     - 0.12
     - 5.4 (2.16 over the SRAMs)
     - the SRAM grid picks up the macros' M4 supply bars
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - cell rails

The chip feeds each instance from bumps above it. The block's IR analysis
assumes bumps on a 50 um grid in the block's own frame, at x = 25, 75, 125 and
175 um and y = 25, 75 and 125 um from its lower left corner, with VDD where
column plus row is even and VSS where it is odd. ``scripts/bump_sources.py``
connects each bump to the nearest M9 strap of its own rail at the bump's
height, and the sign-off configuration takes these six points a rail as the
ideal supplies of its IR analysis. The M8 offset follows the bump rows, so a
different bump pitch or row position needs a new grid and a new analysis.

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

The specification limits the static drop to 3% a rail at SS, 18.9 mV at
0.63 V, measured from these bumps at full load, with each 256x64 SRAM counted
at 3 mW or more and each 256x128 at 5 mW or more. That 3% is the block's share
of the chip's budget. Drops at the two levels add, so the chip must hold the
drop from its package to the bumps within what remains of its own budget
after the full 3%, whatever a given run measures. If the chip's SRAMs or bump
pitch differ from these assumptions, the block's analysis must be repeated.

.. list-table:: Static IR drop at SS, clean run of 3cae1d9 (sign-off's ir group, ``runs/2026-12-23-route-6.rst``)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 0.63 V
     - Worst cell
   * - VDD
     - 13.2 mV
     - 2.09%
     - lane clock buffer at (158.2, 34.3) um, in an SRAM channel
   * - VSS
     - 13.4 mV
     - 2.12%
     - candidate SRAM clock buffer at (114.8, 20.0) um, in an SRAM channel

The run drew 65.96 mW at SS on the sustained workload, 38.2 mW of it in the
nine SRAMs (3.35 mW for each 256x64 and 5.35 to 5.36 mW for each 256x128,
``make sram-power``). The SRAM power is the typical Liberty figure plus the
specification's additions, so the drop is an estimate.

The worst drop of each rail splits over the parts of the grid as below
(``scripts/ir_split.py`` on the run's sign-off folder,
``runs/2026-12-23-handoff-3.rst``). The script rebuilds the path from the
bumps to the worst cell from the resistances of the grid and trusts its
split only when its cell drops agree with sign-off's within 30% of the worst
drop. On this run they agree within 23.1% on VDD and 26.5% on VSS, and the
rebuilt paths account for 11.4 of the 13.2 mV on VDD and 11.3 of the 13.4 mV
on VSS.

.. list-table:: Worst drop by part of the grid, clean run of 3cae1d9, mV
   :header-rows: 1

   * - Part
     - VDD
     - VSS
   * - M9 from the bumps
     - 0.73
     - 1.62
   * - M8
     - 4.84
     - 1.91
   * - V7 and V8 stacks
     - 0.36
     - 0.26
   * - M5 to M7 with V5 and V6
     - 1.97
     - 4.03
   * - stacks down to M2
     - 1.65
     - 0.88
   * - M1 and M2 rails
     - 1.83
     - 2.62

On VDD the M8 straps carry the largest part, and on VSS the M5 to M7 straps
with their vias (1.82 mV of it on M7). Every cell within 10% of either
rail's worst drop stands in an SRAM channel or beside the macro row, apart
from six VSS cells.

Placement of the three instances
================================

The LEF obstructs M1 to M9 over the whole outline, so no chip wire and no
chip cell may cross an instance. The chip's own routing stops at the pins,
which leave the edge straight on M4 (west and east) and M5 (north). Chip
cells and macros may abut the outline, because the block keeps about 2 um
between the die edge and its own rows on every side.

* The edge that carries pins must face a routing channel wide enough for its
  nets: the west edge takes 203 stream nets over 52 um, the north edge 170
  nets over 186 um and the east edge 33 scan nets. Two instances may abut
  only along their south edges, which carry no pin.
* The sounding and beamforming units sit best on the stream side and the MAC
  and register bus on the north side. An instance may be mirrored about
  either axis (``MX``, ``MY``) or turned by 180 degrees (``R180``), as the
  LEF's ``SYMMETRY X Y`` allows. It must never be turned by 90 degrees,
  because the M4 and M5 pins, the M8 and M9 straps and the chip's layer
  directions would then cross.
* Each instance must be placed so that the chip's bumps land at the places
  of the table above in the instance's own frame. With four bump columns and
  three rows, ``MY`` and ``R180`` put VSS where an unmirrored instance has
  VDD, so the chip's bump pattern must be shifted by one pitch for them.
  ``MX`` keeps each rail on its bumps.

Scan
====

Each instance has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, with
one shared ``scan_en``. The flops are SDFH cells with only a QN output, so
every stage inverts, and a chain of odd length returns its input inverted.
The clock gates take ``scan_en`` on their test pin and pass the clock while it
is 1.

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

Fifteen chains hold only ``clk`` flops. Chain 4 starts with all the
``clk_csr`` flops and continues with ``clk`` flops behind a lock-up latch
(``scan_lockup_latch``, a ``DLLx1`` latch on the ``clk_csr`` leaf clock,
transparent while that clock is low). In ``shift`` the latch holds the last
``clk_csr`` bit for half a period, so the 50 ps window cannot race it into
the first ``clk`` flop.

.. list-table:: Scan chains, clean run of 3cae1d9 (``cloister_srp_scan_chains.txt``)
   :header-rows: 1

   * - Chains
     - Domains in shift order
     - Flops
   * - 0 to 3, 5 to 15
     - ``clk``
     - 354 or 355 each
   * - 4
     - ``clk_csr`` (284), lock-up latch, ``clk`` (71)
     - 355

The 16 chains hold 5,670 flops. The crossing chain is always chain 4, so
``scan_in[4]`` is timed on ``clk_csr`` and every other scan input on ``clk``
(``SCAN_CROSSING_PORT`` in ``flow/config.mk``; ``make check-floorplan`` fails
if it is on another port). The other chains are stitched by location, and the
header line of each chain in the chain file names its domains. In the project's scan
simulation on that run's netlist every chain shifted end to end, 48 of 48
shifts with ``clk_csr`` at -50, 0 and +50 ps from ``clk``. The order of the flops in each
chain is in ``cloister_srp_scan_chains.txt`` of the hand-off.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff`` from the final
database (``make signoff`` runs it after the sign-off command). The views are
build products and are not committed. ``make model-check`` then compares each
timing model with the routed block, and ``make handoff-readback`` reads the
LEF and the models back into OpenROAD under an empty top.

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

The leakage in the models of the clean run of 3cae1d9 is 1,689.6 uW at SS,
1,231.3 uW at TT and 1,204.7 uW at FF, of which the SRAMs' typical figure
(1,160.1 uW) is the same at every corner.

Note the following when using them:

* The checks and clock-to-output figures already contain the block's 5% OCV
  and the 10% on the SRAMs. The chip must not derate the model's arcs again.
* The checks are single values, taken at the slew that the locked driver
  (``BUFx2_ASAP7_75t_R``) gives at each port, and each pin's capacitance
  lumps its net. ``make handoff`` therefore times the routed block and the
  model under the locked drivers and loads, and wherever the model's slack
  exceeds the block's it adds the difference to that port's setup or hold
  checks, or to its clock-to-output tables (later in the late model, earlier
  in the early one). The margins of each corner are listed in
  ``logs/margins_SS.tsv``, ``_TT.tsv`` and ``_FF.tsv``. With a weaker driver
  than the locked one, or another clock driver, the models can again be
  optimistic by a few picoseconds.
* The checks and tables count from the clock edge at the block's clock pin,
  so the models must be timed with propagated clocks. With ideal clocks
  OpenSTA takes the nominal insertion arc (``min_clock_tree_path``, 229.5 ps
  for ``clk`` at SS) off every check, so that the block's registers see the
  ideal edge. The insertion arcs are nominal, without derates.
* The late and early models differ only in their clock-to-output tables. The
  writer of OpenROAD gives one table an arc, so a hold analysis with one
  model would take the latest arrival as the earliest.
* The SRAMs have a typical view only, so every model figure on an SRAM path
  and the SRAMs' share of the leakage are estimates at SS and FF.

``make model-check`` times the routed block with sign-off's parasitics and
its model under an empty top in the same context (the locked port budgets
counted from the mean arrival, the locked driver and load) at each corner. It
fails where the model is optimistic by more than 5 ps in input setup, input
hold or either clock-to-output check, where it hides a violation of the
block, and where a model, a corner, a check or a port is missing. On the
release 1.0 database the models without margins failed it at every corner, by
up to 17.9 ps in hold at ``cand_tdest[1]`` at SS, and the models with margins
passed at every corner with no port optimistic
(``runs/2026-12-23-models-1.0.rst``).

The largest margins are in hold on the nine stream control inputs
(``snap_tvalid``, ``snap_tlast``, ``snap_tdest``, ``cand_tvalid``,
``cand_tlast`` and ``cand_tdest``), whose pins reach their input buffers over
nets of 12 to 18 fF: 17.9 ps at SS, 13.9 ps at TT and 10.1 ps at FF. The
clock ports' own nets add up to 5.0 ps on nearly every other port. The setup
checks of the stream control inputs stay pessimistic by up to 9.5 ps
(``cand_tdest[1]`` at SS). The 38 ports that drive or read nothing (the low
address bits, the response codes and the unused bits of ``trig_data`` and
``res_data``) have no timing in either view. No port path of the comparison
starts or ends at an SRAM, so none of these figures rests on the SRAM
Liberty.

Release 1.1
===========

Release 1.1 returns the feasible mask in ``res_data[21:18]`` and in
``LAST``, and its ``ID`` reads version 0x02 (:doc:`interface`). It was made
as a functional ECO on the routed 1.0 database, so the outline, every pin and
every 1.0 cell stay where they were. The chip sees these changes:

.. list-table:: What changes for the chip from 1.0 to 1.1
   :header-rows: 1

   * - View or behaviour
     - Change
   * - ``res_data[21:18]``
     - driven by flops through a BUFx2 at each pin, where 1.0 tied them low;
       they now have clock-to-output arcs in the timing models
   * - ``LAST`` and ``ID`` reads
     - bits 21:18 of ``LAST`` follow the result word, and ``ID`` reads
       0x53520204
   * - scan chain file
     - chain 3 takes the eight new flops and grows from 354 to 362 flops in a
       new order; every other chain and the header format are unchanged
   * - timing models
     - new arcs on ``res_data[21:18]``, and the margins of every port are
       measured again on the ECO database
   * - LEF
     - none: ``make lef-compare`` finds it equal to 1.0's byte for byte
   * - GDS, netlists, SPEF
     - 54 cells added in the space of 75 removed filler cells and the four
       tie cells of 1.0, 521 nets routed again

The figures below come from the clean ``make signoff`` of commit fdb0b72,
which signed off 1.0 and then the ECO database (``runs/2026-12-24-release-1.1.rst``).
The clean run of c608834, in which every project check passed on both
databases, gave the same figures and the same DEF, netlists and chain file
(``runs/2026-12-24-clean-run-c608834.rst``).

.. list-table:: Release 1.1 against 1.0, clean runs of fdb0b72 and c608834
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - setup ``func`` SS / TT / FF (ps)
     - +10.4 / +158.8 / +226.6
     - +10.4 / +158.7 / +226.5
   * - setup ``shift`` SS / TT / FF (ps)
     - +1,390.2 / +1,589.2 / +1,695.2
     - +1,389.8 / +1,588.4 / +1,694.6
   * - hold, both modes, SS / TT / FF (ps)
     - +23.0 / +15.4 / +8.3
     - +23.2 / +15.6 / +8.4
   * - ``clk`` insertion at SS, mean / max / skew (ps)
     - 277.4 / 317.5 / 57.1
     - 277.5 / 317.6 / 57.1
   * - ``clk_csr`` insertion at SS, mean / max / skew (ps)
     - 292.0 / 304.1 / 15.3
     - 291.9 / 304.1 / 15.5
   * - port skew, clock skew, clock-pin slew at TT
     - 28.2 ps, 54.3 ps, 36.3 ps
     - 28.3 ps, 54.3 ps, 36.3 ps
   * - IR drop at SS, VDD / VSS
     - 2.09% / 2.12%
     - 2.09% / 2.12%
   * - power at SS on the workload
     - 65.96 mW
     - 65.97 mW
   * - placed cells, SLVT / LVT / RVT
     - 55,391, 4.3% / 10.9% / 84.8%
     - 55,441, 4.3% / 10.9% / 84.8%
   * - leakage at TT, standard cells
     - 71.25 uW
     - 71.17 uW

Release 1.2
===========

Release 1.2 is a new implementation of 1.1 that cuts the block's idle power.
The chip swaps the GDS, netlists, SPEF, SDC and models and changes nothing
else: the function, the register map, ``ID`` (version 0x02), the outline,
the pins and the mean clock arrivals are 1.1's, and the port budgets of
`Port budgets`_ are unchanged. Sign-off holds the ports, pin shapes, pin
order and outline to a start written from the 1.1 database by
``scripts/pins_def.tcl`` (``signoff/start/cloister_srp_1_1_pins.def``).

Every 1.2 figure below comes from the clean ``make signoff`` of commit
b9ecf66 (``runs/2026-12-24-clean-run-1.2.rst``), which ended in SIGNOFF PASS
with every project check passing; 1.1's come from the clean run of c608834.
Figures elsewhere on this page are those of 1.0 and 1.1.

.. list-table:: What changes for the chip from 1.1 to 1.2
   :header-rows: 1

   * - View or figure
     - Change
   * - GDS, netlists, SPEF, SDC
     - a new layout of the same outline, with 56,107 placed cells (1.1:
       55,441); new views to drop in
   * - LEF
     - none: ``make lef-compare`` finds the outline and all 408 pins (layer
       and shapes) equal to 1.1's LEF, and nothing else differs
   * - pins against 1.1's start
     - sign-off's frozen check: 0 changes in ports, pins, pin order and
       outline
   * - mean clock arrival (sign-off's ``clock_arrival``)
     - ``clk`` 270.8 / 209.1 / 177.6 ps at SS / TT / FF (1.1: 270.2 / 209.9 /
       179.6), ``clk_csr`` 292.3 / 216.6 / 175.7 ps (1.1: 287.8 / 216.4 /
       175.9): within 4.5 ps of 1.1's everywhere, so the chip's tree needs no
       change
   * - clock insertion (``make clock-report``)
     - ``clk`` mean 279.0 ps, latest 318.7 ps, skew 79.9 ps at SS (1.1:
       277.5, 317.6, 57.1); ``clk_csr`` mean 299.1, skew 5.6 ps (1.1: 291.9,
       15.5)
   * - idle standard-cell power
     - 1.403 mW at SS and 0.689 mW at TT, against 3.559 and 3.196 mW: 39.4%
       and 21.5% of 1.1's. Idle is 5.2% of full load at SS (1.1: 13.0%)
   * - full-load standard-cell power
     - 27.143 mW at SS and 32.312 mW at TT, against 27.316 and 32.534 mW
   * - leakage at TT, standard cells
     - 74.10 uW (1.1: 71.17 uW); the SRAMs' 1,160.10 uW are unchanged
   * - IR drop at SS
     - VDD 2.30% (14.5 mV), VSS 2.07% (13.1 mV), at 65.83 mW in all (1.1:
       2.09% and 2.12% at 65.97 mW)
   * - timing models
     - six new Liberty views, each corner written in a session of its own;
       ``make model-check`` passes at SS, TT and FF (largest optimistic
       difference 0.01 ps). Port arcs move: see below
   * - scan
     - 16 chains of 354 or 355 flops (1.1: 354 to 362), with a new chain
       file; the lock-up latch's hold delay is eight BUFx2 in place of three
       HB4xp67

Arcs that the chip must time again
----------------------------------

``make arc-compare`` compares every port arc of the 1.2 models with 1.1's
(``models/reference_1_1``) at SS, TT and FF, in the late and the early view.
No port or arc is missing or new. 2,328 of the 8,004 arc edges are worse than
1.1's by more than 10 ps. Every one stays within the port budgets of `Port
budgets`_, which sign-off checks on the block, but a chip that timed its own
paths against 1.1's actual arcs, with margin beyond the budgets, must time
these again with the 1.2 models. The largest:

* ``csr_arvalid`` input setup grows by 177.6 ps at SS (from -80.8 to
  96.8 ps), 130.1 at TT and 101.7 at FF. In 1.2 a read acceptance also
  enables ``u_read_gate``, a clock gate that stands under the clock entry
  and so gets ``clk_csr`` about 230 ps before the block's registers.
* ``csr_araddr``, ``csr_awaddr`` and ``csr_wstrb`` input setup grow by up to
  172.0, 154.3 and 133.4 ps at SS, through the register file's read and
  write decoding.
* ``snap_tdata`` and ``cand_tdata`` input setup grow by up to 126.3 and
  73.9 ps at SS on 52 bits each, and ``cand_tdata`` input hold by up to
  82.9 ps on 33 bits.
* ``res_data`` earliest clock-to-output falls by up to 124.6 ps at SS on
  16 bits, ``res_data[18]`` most (515.7 to 391.1 ps): in 1.1 the ECO's
  long nets to ``res_data[21:18]`` made those outputs late, and 1.2 drives
  them from the result unit like the other bits. ``csr_rdata``'s earliest
  clock-to-output falls by up to 77.2 ps on 31 bits. These are hold changes
  at the chip's receivers.
* ``scan_out`` latest clock-to-output grows by up to 174.9 ps at SS on 8
  chains; shift runs at 250 MHz with 1,600 ps for each port.
* The models' clock insertion moves: ``clk_csr`` latest 341.0 to 313.9 ps
  and earliest 316.4 to 292.0 ps at SS, ``clk`` earliest 229.6 to
  211.1 ps. The mean arrivals, to which the chip balances, are in the
  table above.

The whole list by port, generated by ``make arc-table``:

.. include:: arc_changes_1_2.rst

Not checked
===========

* The kit has SRAM views at TT only. Every SRAM timing figure at SS and FF
  takes the typical view with a 10% derate, and the SRAM leakage and power
  are the typical figures at every corner, so they and the IR drop are
  estimates.
* The kit has no LVS deck. Sign-off traces the metal to the cells' pins with
  the SRAMs as black boxes, so ``cloister_srp_pg.v`` has not been compared
  with the GDS by a device-level LVS.
* Sign-off's DRC runs the deck on a sample of windows: twelve draws covered
  181 of the die's 308 windows on each release. The flow's deck, run by the
  project on all 308 windows of both releases, found no marker of a rule
  that sign-off counted in a drawn window (``runs/2026-12-24-drc-flow-deck.rst``),
  but that is not a sign-off of the whole GDS.
* The kit's LEF has no antenna figures, so the abstract has none either, and
  the chip's antenna check cannot see the block's gate area at its pins.
* There is no model of ``shift``. Scan timing at chip level must use the
  netlist with the SPEF and ``cloister_srp_shift.sdc``.
* The three instances have not been timed together in a flat chip context,
  and the 50 ps window between ``clk`` and ``clk_csr`` is not checked by the
  models.
* The hand-off LEF and the six models were read back into OpenROAD under an
  empty top and linked without error (``make handoff-readback``), but no
  other chip tool has read them.
