Mutant draws of release 1.0
===========================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and a draw with ``--seed N`` picks others. We ran the default
draw and seeds 2 and 3 on the release 1.0 RTL and bench, then answered the
survivors that change the clock gating of the specification with a gating
bench, and ran the three draws again with it. A second, directed bench of
beats held behind a decision then answered mutant 17 of the default draw, and
the default draw was run once more with both benches. Every draw passes its
bars before and after.

.. code-block:: text

   nice -n 10 signoff run signoff/cloister_srp.toml -j 3 --only lock,design,bench,coverage,mutants --out build/h_gate/default
   nice -n 10 signoff run signoff/cloister_srp.toml -j 3 --only mutants --seed 2 --out build/h_gate/seed2
   nice -n 10 signoff run signoff/cloister_srp.toml -j 3 --only mutants --seed 3 --out build/h_gate/seed3
   nice -n 10 signoff run signoff/cloister_srp.toml -j 3 --only lock,design,bench,coverage,mutants --out build/h_gate2/default

The earlier runs were the same commands into ``build/h_mut/default``,
``build/h_mut/seed2`` and ``build/h_mut/seed3``, without the gating bench. The
new default run passed lock, design, bench (14 of 14), coverage (5 of 5, lines
and branches 100%) and mutants. The run with the held-beat bench
(``build/h_gate2/default``) passed the same five checks, with lines and
branches again at 100% (793 of 793 and 264 of 264), and mutants at 100% over
all modules and 90.0% in control logic.

Gating bench
------------

The mutated design is flattened, and only the top, the kit's gating cells
(``ICGx2_ASAP7_75t_L``) and the SRAM macros keep their modules. The checkers in
``tb/srp_gating_checks.sv`` therefore bind to ``cloister_srp``, where they see
the ports, and to the gating cell, where each one finds its gate from its own
instance path and reports its enable and its gated clock edges. The file runs
as sign-off's ``[[extra_bench]]``, with ``tb/srp_tb_pkg.sv`` and
``tb/cloister_srp_tb.sv`` unchanged, for ``test=workload``, ``edges``,
``collisions``, ``resets`` and ``random +seed=1`` (about 4 s together).
Sign-off counts it for coverage and mutants only, so the release bars and
gate-level simulation still run the release bench alone. The sequencer unit
bench (``tests/unit/srp_sequencer_tb.sv``) keeps its checks of the gate
enables and memory reads, and ``make unit-test`` runs it, but sign-off does
not.

Every check is judged from the ports and the gate pins, with ``scan_en`` low,
from the first edge at which ``rst_n`` is in force. Here a is the trigger
acceptance edge, v the edge that raises ``res_valid``, r the result handshake
edge and t the edge that takes a beat.

.. list-table:: Gating checks
   :header-rows: 1

   * - Check
     - Rule in the specification
     - Slack allowed
   * - closed gate
     - a gate whose enable is low passes no edge while ``scan_en`` is low
     - none
   * - data gates
     - an ingress data gate passes exactly the edges after a cycle with
       ``tready`` high
     - none
   * - reset
     - with ``rst_n`` sampled low at k to m-1, the five root gates pass edges
       k+1 to m
     - none
   * - lane idle
     - the lane gate passes no edge from v+1 until the next acceptance, since
       the pipeline drains before power control of the last candidate ends
     - the acceptance edge a, and m+1 after a reset
   * - power idle
     - the power gate passes no edge after r until the next acceptance
     - r+1 for the registered enable, the acceptance edge a, and m+1
   * - SRAM and ingress idle
     - the SRAM gate and both ingress gates pass no edge without a decision,
       a beat or a stream handshake signal
     - r+1, three cycles after ``tvalid`` or ``tready``, t+3 after a written
       beat, and r+3 after a held beat
   * - commit
     - the SRAM gate passes t+1 and t+2 for a written beat, and r+1 and r+2
       for one held behind a decision
     - none
   * - bench
     - exactly one cell for each of the seven gates, and some idle and reset
       edges judged
     - none

Held-beat bench
---------------

``tb/srp_gating_tb.sv`` is a second ``[[extra_bench]]`` with its own top,
``srp_gating_tb``. It instantiates the design as ``dut``, drives it through the
ports only, judges it with ``srp_tb_pkg`` as reference, and binds the same
checkers. Its one run, ``test=held_beats``, takes 0.1 s. It loads all nine
memories, sets every range to end at tone group 255, and then, for each memory
in turn, offers beat 256 of a new packet in the same cycle as a trigger that
leaves the memory out. The beat is held, and the next trigger waits at the MAC
from the cycle after the acceptance until it is taken at r+1. In the first pass
the waiting trigger names the memory and must be rejected, because the memory
is set only at r+2. In the second pass it leaves the memory out and runs
(station 0 is skipped there, since every trigger names it). A third trigger
then names every memory and reads the new packet.

The bench checks every result word against the reference, the decision time,
the readies from a to r, the acceptance of the waiting trigger at exactly r+1,
and after each round the 24 records, ``STATUS`` and ``LAST``. It also reads the
SRAM gate's edges from the gate monitors and fails unless the gate passes r+1
and r+2 of each held beat, which is the commit check of the gating checkers.
The thresholds rotate, so the run gives all three statuses:

.. code-block:: text

   held beats: 17 rounds, 34 commit edges judged, 52 results (18 chosen, 24 none feasible, 10 rejected)
   longest decision 225 cycles, 52 results
   BENCH PASS

The bench takes the expected result word, feasible mask included, from
``srp_tb_pkg``, so it also passes on the release 1.1 sources in
``build/eco/src``. Built with the release 1.1 package against the 1.0
RTL it fails at the first result with the mask set (``res_data 0000b841,
expected 003cb841``), so the result word is judged in full.

Two "Open while" conditions are not judged from the ports. One is the lane
gate during a projection, and the other is the power gate from a candidate's
final sums. A gate closed there loses results, which the bench already checks.
Note that the power gate closes when power control ends, not at the result
handshake as the Clock gating table words it. With ``res_ready`` stalled,
``test=random`` and ``test=resets`` saw it closed for several cycles (five in
a row in ``test=resets``) while ``res_valid`` waited. The result port is on the free-running clock, so nothing
changes at a port, but the table's wording and the RTL differ there.

Draws
-----

.. list-table:: Mutant scores before (``build/h_mut``) and with the gating benches (``build/h_gate``, default draw ``build/h_gate2``)
   :header-rows: 1

   * - Draw
     - All modules (bar 85%), before
     - All modules, now
     - Control logic (bar 70%), before
     - Control logic, now
   * - default
     - 93.3%, 28 of 30, 1 equivalent
     - 100%, 30 of 30, 1 equivalent
     - 85.0%, 17 of 20, 1 equivalent
     - 90.0%, 18 of 20, 1 equivalent
   * - ``--seed 2``
     - 90.0%, 27 of 30, 2 equivalent, 1 set aside
     - 93.3%, 28 of 30, 2 equivalent, 1 set aside
     - 80.0%, 16 of 20, 1 equivalent
     - 85.0%, 17 of 20, 1 equivalent
   * - ``--seed 3``
     - 96.7%, 29 of 30
     - 100%, 30 of 30
     - 100%, 20 of 20, 1 set aside
     - 100%, 20 of 20, 1 set aside

Mutant numbers belong to their own draw, so 94 of the default draw and 94 of
seed 2 are different mutants. At a release only the release bench counts, and
sign-off then reports the earlier figures (for example "all: 93.3% by the
design's own bench alone" in ``build/h_gate2/default``). The default draw gave
96.7% over all modules in ``build/h_gate/default``, with the first gating bench
alone. Seeds 2 and 3 were run again with both gating benches
(``signoff run signoff/cloister_srp.toml -j 3 --only mutants --seed N --out
build/mut3/seedN``, configuration of 8b79556) and gave the same scores and
survivors as in ``build/h_gate``: seed 2 93.3% and 85.0% (survivors 3, 7, 94,
104 and 108), seed 3 100% and 100%.

Survivors
---------

.. list-table:: Every survivor of the earlier draws
   :header-rows: 1

   * - Draw, mutant
     - Change
     - Answer now
   * - default 10
     - ``scan_en`` inverted at the SE pin of ``u_power_gate``
     - caught by closed gate ("power gate passed the edge with its enable
       low" at edge 22)
   * - default 99
     - ``drain != 0`` held at 1, so the lane gate stays open 15 of 16 idle
       cycles
     - caught by lane idle at edge 24
   * - seed 2, 29
     - power gate enable held at 1
     - caught by power idle at edge 23
   * - seed 2, 109
     - ``lane_open`` held at 1
     - caught by lane idle at edge 23
   * - seed 3, 11
     - ``scan_en`` inverted at the SE pin of ``u_lane_gate``
     - caught by closed gate ("lane gate passed the edge with its enable
       low" at edge 22)
   * - default 17
     - ``cand_write[1]`` dropped from ``sram_active``
     - caught by the held-beat bench ("SRAM gate held edge 8263, with beat
       256 held behind the decision committed at 8263")
   * - default 91
     - ``tone[4]`` held at 1 while the schedule is not issuing
     - survives. ``tone`` is loaded from the first tone group in ``Decide``
       before any read, so only the idle address pins change, and the macro
       ignores them
   * - default 94, seed 2, 104
     - port enable of snapshot SRAM 2 (or 4) held at 1
     - survive. The macro reads at every open edge, but the station row is
       picked by station, and a valid entry of that station is a real read
       of the same address. The gate is still closed in idle, so the stuck
       enable never reaches a clock edge there
   * - seed 2, 3
     - ``issuing_next & candidates[c]`` held at 1 in ``cand_read``
     - survives. Inactive candidates of the group are read, but the records
       and power control take only active candidates. The sequencer unit
       bench catches it
   * - seed 2, 7
     - bit 10 of the saturated value of the stream combine
     - survives, unreachable. Two stream sums stay below 2^32 - 1
       (specification, Arithmetic), and coverage leaves this arm out for that
       reason
   * - seed 2, 94
     - ``rejected`` reloaded on every edge, not only in ``Check``
     - survives. The shadows behind it change only at acceptance, so every
       later load gives the value that ``Check`` took
   * - seed 2, 108
     - ``clear`` ignored in the update of the best candidate
     - survives. ``clear`` starts a decision, and the previous decision has
       selected before its result was sent

Mutant 17 makes the SRAM gate miss the commit edge r+2 of a beat to
candidate 1 that was held behind a decision, when both streams are quiet after
r and the next trigger is accepted at r+1. The release bench never makes this
case. Its collisions test holds only the first beat of a packet, and the rest
of the packet keeps the ingress gate and with it the SRAM gate open. Earlier
runs of ``test=random`` and ``test=collisions`` with seeds 1 to 60, and of the
other tests with seeds 1 to 12, on the mutant of ``build/h_mut/default`` with
the gating checks, all passed. The held-beat bench makes the case for every
memory. On the mutant it fails in the round of candidate 1, at edge r+2:

.. code-block:: text

   MISMATCH at 7345.584 ns, edge 8263: SRAM gate held edge 8263, with beat 256 held behind the decision committed at 8263
   %Error: srp_gating_checks.sv:203: ... gating: edge 8263: SRAM gate held an edge while a beat held behind the decision waited to be written

Nothing changes at a port. The SRAM port registers keep the write, and the
macro takes it on the next edge that the gate passes, before any read. The
held-beat bench alone, run on every mutant of the default draw
(``build/h_gate2/mutant/draw_scan.txt``), catches 47 of the 50 that are not
equivalent. It misses mutant 3, bit 23 of the write data into ``LIMITk``, which
``test=registers`` catches, and the survivors 91 and 94.

Checks on faults
----------------

Each check was seen to fail. The mutant runs repeat with
``mutants/runs/NUMBER.log.cmd`` in their folders. The planted faults are copies
of three RTL files in ``build/h_gate/planted``, each fault switched on by a
plusarg and built with the gating bench.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - First error
   * - default 10 (``build/h_gate/default``)
     - closed gate
     - power gate passed the edge with its enable low
   * - default 99
     - lane idle
     - lane gate passed an edge with no projection or drain
   * - seed 2, 29 (``build/h_gate/seed2``)
     - power idle
     - power gate passed an edge after the result handshake
   * - seed 3, 11 (``build/h_gate/seed3``)
     - closed gate
     - lane gate passed the edge with its enable low
   * - ``lane_open`` not forced under ``rst_n``
     - reset
     - lane gate held an edge with rst_n in force
   * - ``sram_open`` held at 1
     - SRAM idle
     - SRAM gate passed an edge in idle
   * - ingress ``gate_open`` held at 1
     - ingress idle
     - snapshot ingress gate passed an edge in idle
   * - candidate data gate enable ORed with 1
     - data gates
     - candidate data gate passed with tready 0
   * - ingress enables left out of ``sram_open``
     - commit
     - SRAM gate held an edge while a beat waited to be written
   * - default 17 (``build/h_gate2/default``)
     - commit, and the held-beat bench
     - SRAM gate held an edge while a beat held behind the decision waited
       to be written

With no plusarg the planted build passes ``test=workload`` and
``test=random +seed=1``. The bench check itself was not
tried on a design with a missing gate.

What was not done
-----------------

The SRAM pin mutants 91, 94 and 104 and the equivalent or unreachable ones
keep their reasons. The held-beat bench reads the SRAM gate's edges from the
package that the bound gate monitors fill, not from a port, so it builds only
with ``tb/srp_gating_checks.sv``. It sends whole packets only, and it never
holds a snapshot and a candidate beat at the same edge. The release 1.1
configuration runs both gating benches too. The specification's Clock gating
table now gives the power gate's span as the RTL has it, from the start of an
accepted decision until power control has finished.
``build/h_gate/seed2`` built the gating bench from a copy of the file that
still held one unused variable, which was then removed.
