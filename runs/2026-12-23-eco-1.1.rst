Release 1.1 ECO: feasible mask in the result word
=================================================

Release 1.1 returns the feasible mask in ``res_data[21:18]``, lets ``LAST``
take the whole result word and raises the ``ID`` version to 0x02. The change
is made by ``make eco-1.1`` (``eco/stage.mk``, ``eco/release_1_1.tcl``) on the
routed and signed-off 1.0 database, which stays as it is. This record covers
three runs of the stage on the 1.0 database of the clean ``make signoff`` of
1735607, with ``ECO_START`` pointing at that database and ``ECO_CORES=4`` on
the last run, and the sign-off checks on its result.

What the stage does
-------------------

The patched RTL is synthesized into ``release_1_1/1_2_yosys.v`` by
``make eco-synth``. The stage reads the names of the eight new registers from
that netlist, and also which record register each mask bit takes. Slang
flattens ``result_feasible [4]`` so that element 0 is the register named
``result_feasible[3]``, so ``res_data[18]`` takes ``result_feasible[3]``.

Each new register copies the hold multiplexer of its neighbour of bit 17,
which is one OA211 on the free-running leaf of the nearest register of the
same name:

.. list-table::
   :header-rows: 1

   * - register
     - D input
     - cells a bit
   * - ``res_data[18+c]``
     - ``(send | Q) & ~(send & (rejected | ~feasible[c])) & reset``
     - SDFHx1, OA211, OAI21, INV, output buffer
   * - ``last_result[18+c]``
     - ``(res_data | ~handshake) & ~(~Q & ~handshake) & reset``
     - SDFHx1, OA211, NAND2
   * - ``read_data[18+c]``
     - old term OR (word 3 AND ``LAST[18+c]``)
     - HB4xp67, NOR3, OR2
   * - ``read_data[8]``
     - word 0 to 13 qualifier of the last multiplexer gate AND NOT word 0
     - OA31
   * - ``read_data[9]``
     - old term OR word 0
     - NOR3, OR2

One inverter gives the four mask gates the rejected status, which 1.0 stores
inverted only. The address decodes are existing nets, found by their function
of ``csr_araddr[7:2]``, and the ``word[3:0]`` decode reaches the four LAST
terms through one buffer. The TIELO cells that drove ``res_data[21:18]`` are
removed, and each port is driven through a BUFx2 at the pin, as its
neighbours are. Pin placement put those four pins at the west end of the
north edge, about 75 um from the result unit, so each carries a long net.

New cells go into filler and decap sites. Every filler and decap within 8 um
and 6 rows of a new cell is taken out before each legalization, with every
start cell locked, and those that no new cell covers are put back before
routing under their own names. The eight flops join chain 3, the ``clk``
chain that passes nearest, and the stage traces every chain in the database
to write ``scan_chains.txt``.

Results
-------

Two runs failed before the one that stands, and both changed the stage.

The first stopped at fill after a clean route. ``filler_placement`` works
from the site map of the placer's last run, which did not hold the fillers
put back after it, and placed 2,575 fillers over them::

   [WARNING DPL-0005] Overlap check failed (2526).
   [ERROR DPL-0033] detailed placement checks failed.

The fillers now come back before routing, followed by a legalization with
every cell fixed, which renews the map and moves nothing.

The second finished, and sign-off (``build/h_eco/so1``) failed on it::

   fail setup/func/SS: -0.040384 ns (at least 0), csr_araddr[5] to u_regfile.read_data[8]$_DFF_P_/D; 3 of 12261 endpoints miss
   fail slew/func/SS: 18 pins over; worst read_last_term_21/B 0.39 ns (at most 0.32)
   error run: yosys exited with 1: ... Cannot add cell `\read_last_delay_18' because a signal with the same name was already created

The four LAST terms had loaded the ``word[3:0]`` decode, an OR4x1 that
already drove 14 pins, which slowed every address path through it. The OA31
of the version sat at the D input of ``read_data[8]``, behind the whole
multiplexer. Four new nets also had the names of new cells, which a Verilog
netlist does not allow. The decode now goes through a buffer, the OA31 gates
the early qualifier instead, and no net shares a name with a cell.

The third run, in ``build/flow/results/asap7/cloister_srp/release_1_1``::

   [INFO FLW-0980] before the ECO, func: slow setup 10.4 ps, hold 23.0 ps; fast setup 226.4 ps, hold 8.3 ps; setup TNS 0.0 ps, slew 0, capacitance 0
   [INFO FLW-0980] after the ECO, func: slow setup 10.4 ps, hold 23.2 ps; fast setup 226.4 ps, hold 8.4 ps; setup TNS 0.0 ps, slew 0, capacitance 0
   [INFO FLW-0980] after the ECO, shift: slow setup 1389.8 ps, hold 23.2 ps; fast setup 1694.6 ps, hold 8.4 ps; setup TNS 0.0 ps, slew 0, capacitance 0
   [INFO FLW-0974] eco_1_1: 2527 filler and decap cells taken out, 2452 put back, 67 filler cells added in the gaps
   eco_1_1: cells added 54, removed 79 (FILLER_386_1225, ..., _91023__21, _91024__22, _91025__23, _91026__24), resized 0, moved 0, nets routed again 616
   eco_1_1: antenna violations 0 after 0 repair rounds, routing markers 0, scan chain 3 now 362 flops

Hold repair added five BUFx2: two on the scan hops beside the new flops, two
on old nets into the chain at the insertion points, and one on the
``csr_araddr[5]`` input net for the version term of ``read_data[9]``
(-0.5 ps before repair). The detailed router needed three passes (1,063, 59
and 0 violations).

Sign-off of the third run with ``signoff/cloister_srp_1_1.toml``,
``--only frozen,equiv,structure,timing,routing`` (``build/h_eco/so2``)::

   PASS  structure    7 of 7 items passed, 49 s
   FAIL  frozen       4 of 5 items passed, 115 s
           fail placement: 4 changes: _91023__21 (removed), _91024__22 (removed), _91025__23 (removed), _91026__24 (removed)
   PASS  equiv        6 of 6 items passed, 129 s
   PASS  slack        36 of 36 items passed, 201 s
   PASS  electrical   13 of 13 items passed, 200 s
   PASS  routing      6 of 6 items passed, 291 s

The placement fault is the four tie cells that the ECO removes by design,
which the configuration did not name as exceptions at the time. Removed filler
and decap cells are not counted by sign-off, so the four tie cells are the
only exceptions it needs.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (sign-off of the clean run of 1735607)
     - 1.1 ECO (``build/h_eco/so2``)
     - goal
   * - setup ``func`` SS / TT / FF (ps)
     - +10.4 / +158.8 / +226.6
     - +10.4 / +158.7 / +226.5
     -
   * - hold ``func`` SS / TT / FF (ps)
     - +23.0 / +15.4 / +8.3
     - +23.2 / +15.6 / +8.4
     -
   * - cells added / removed / resized / moved
     -
     - 54 / 4 / 0 / 0
     - at most 60 added, none moved
   * - nets routed again
     -
     - 521 (the stage's own count 616)
     - at most 1,000
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
     -

On the flow's extraction, ``read_data[18]`` to ``[21]`` keep at least
45.9 ps of hold at FF, the new ``res_data`` ports at least 211 ps of setup at
SS, and ``read_data[9]`` has the least setup slack of the changed endpoints
(+27.0 ps).

``python3 scripts/scan_shift.py`` on the ECO database, with the rewritten
chain file beside it (``build/h_eco/scan_shift2``)::

   scan_shift: 48 of 48 chain shifts end to end (16 chains at clk_csr -50, +0, +50 ps), 5678 flops, lengths 354 to 362
   scan_shift: PASS

Clean run
---------

After the four tie cells were named in ``[frozen]`` and the stage's last
edits, ``make eco-1.1`` ran at ``ECO_CORES=8`` on the same start database in
``build/eco_check`` (21.6 minutes with the synthesis of the copy), and the
clean ``make signoff`` of fdb0b72 ran it again in its own clone. Both wrote
the same DEF, Verilog netlist and chain file, byte for byte. The clean run's
stage lines are the third run's: 54 cells added, 79 removed (75 fillers and
the four ties), 0 resized, 0 moved, 616 nets routed again by the stage's own
count, 0 routing markers, 0 antenna violations, chain 3 at 362 flops.

Sign-off of the clean run's ECO database (``signoff/cloister_srp_1_1.toml``)
ended ``SIGNOFF PASS cloister_srp_1_1: 29 passed``, with these frozen
figures::

   cells_added 54, cells_removed 4, cells_resized 0, cells_moved 0, nets_rerouted 521
   goals: cells_added 54 (at most 60), cells_moved 0 (at most 0), nets_rerouted 521 (at most 1000)

The stage's 616 counts every net that it stripped of wires, and sign-off's
521 the nets whose routing differs from 1.0's, so about 95 stripped nets were
routed back exactly as they were. The release record
(``runs/2026-12-24-release-1.1.rst``) has the full comparison with 1.0.

Weaknesses
----------

- The version term of ``read_data[9]`` got its hold buffer on the shared
  ``csr_araddr[5]`` input net, which delays every path from that pin by one
  buffer.
- The ``res_data[21:18]`` pins were placed for 1.0 at the west end of the
  north edge, about 75 um from the result unit, so those outputs run long
  nets (311 ps of slew at SS at the LAST decode buffer is the worst slew of
  the database, against 320 ps).
- The hold cells are HB4xp67, which the 1.0 flow's dont-use list bars; the
  ECO places them by name.
- The DRT-1231 retry of the stage has never been triggered, so that code is
  untested.
