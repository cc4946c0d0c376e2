Mutant draws of release 1.0
===========================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and a draw with ``--seed N`` picks others. We ran the default
draw and seeds 2 and 3 on the release 1.0 RTL and bench, unchanged, to answer
every survivor. All three draws pass their bars. No survivor changes anything
that a port or a register read can show, so none of them is answered in
sign-off's bench. Those that change only a root gate enable or the memory
reads are now checked in the sequencer unit bench.

.. code-block:: text

   nice -n 10 signoff run signoff/cloister_srp.toml -j 3 --only lock,design,bench,coverage,mutants --out build/h_mut/default
   nice -n 10 signoff run signoff/cloister_srp.toml -j 3 --only mutants --seed 2 --out build/h_mut/seed2
   nice -n 10 signoff run signoff/cloister_srp.toml -j 3 --only mutants --seed 3 --out build/h_mut/seed3

The default run passed lock, design, bench (14 of 14), coverage (5 of 5) and
mutants. An earlier mutants-only run of the same tree (``build/h_mut/baseline``)
gave the same five survivors.

.. list-table:: Draws
   :header-rows: 1

   * - Draw (folder)
     - All modules (bar 85%)
     - Control logic (bar 70%)
     - Survivors, all modules
     - Survivors, control
   * - default (``build/h_mut/default``)
     - 93.3%, 28 of 30, 1 equivalent
     - 85.0%, 17 of 20, 1 equivalent
     - 10, 17
     - 91, 94, 99
   * - ``--seed 2`` (``build/h_mut/seed2``)
     - 90.0%, 27 of 30, 2 equivalent, 1 set aside
     - 80.0%, 16 of 20, 1 equivalent
     - 3, 7, 29
     - 94, 104, 108, 109
   * - ``--seed 3`` (``build/h_mut/seed3``)
     - 96.7%, 29 of 30
     - 100%, 20 of 20, 1 set aside
     - 11
     - none

Mutant numbers belong to their own draw, so 94 of the default draw and 94 of
seed 2 are different mutants.

Gate enables
------------

Six survivors only change when a root clock gate is open. The lane and power
groups load on every edge of their gated clocks and count only under their
valid bits, so a gate that stays open in idle changes no port and no register.

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Change
     - Effect
     - Unit check
   * - default 10
     - ``scan_en`` inverted at the SE pin of ``u_power_gate``
     - power gate open in every ``func`` cycle
     - none
   * - seed 3, 11
     - ``scan_en`` inverted at the SE pin of ``u_lane_gate``
     - lane gate open in every ``func`` cycle
     - none
   * - seed 2, 29
     - power gate enable held at 1
     - power gate open in idle
     - power gate open 3 cycles after the decision
   * - default 99
     - ``drain != 0`` held at 1
     - ``drain`` wraps, lane gate open 15 of 16 idle cycles
     - lane gate open 14 cycles after the last issue
   * - seed 2, 109
     - ``lane_open`` held at 1
     - lane gate open in idle
     - lane gate open 14 cycles after the last issue
   * - default 17
     - ``cand_write[1]`` dropped from ``sram_active``
     - SRAM gate misses one edge after a lone candidate 1 write
     - SRAM gate closed in the cycle after a write

Mutant 17 shows, for example, with a beat to candidate 1 that is held behind a
decision, both streams idle at r and the next trigger accepted at r+1. The
beat leaves the ingress in the cycle after r with no ingress gate enable up,
and the SRAM gate then does not pass edge r+2, at which the interface commits
the write. The port registers keep the write, and the macro takes it on the next
edge that the gate passes. Every read goes through the same port registers
after that edge, so no decision reads other contents.

A gated clock is a net inside the design. Sign-off's bench may not reach
inside ``dut``, and gatesim runs that same bench on the synthesized and final
netlists, so we did not put these checks in ``tb/``. The gate enables of the
lane, power and SRAM groups are outputs of ``srp_sequencer``, and
``tests/unit/srp_sequencer_tb.sv`` now checks them against the Clock gating
table of the specification. The SRAM gate must be open in the cycle after any
write and closed three cycles after the last read or write. The power gate
must be open while power control starts, steps or is cleared, and closed three
cycles after busy falls. The SE pins of 10 and 11 are wired in
``cloister_srp`` itself, and no unit bench of the top runs in
``make unit-test``, so those two have no check.

Memory reads and idle addresses
-------------------------------

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Change
     - Why no output changes
   * - default 91
     - ``tone[4]`` held at 1 while the schedule is not issuing
     - ``tone`` is loaded from the first tone group in ``Decide`` before any
       read, so only the idle address pins change, and the macro ignores them
   * - default 94, seed 2, 104
     - port enable of snapshot SRAM 2 (or 4) held at 1
     - the macro reads at every open edge and its capture is not masked, but
       the station row is picked by station, and a valid entry of that
       station is a real read of the same address
   * - seed 2, 3
     - ``issuing_next & candidates[c]`` held at 1 in ``cand_read``
     - inactive candidates of the group are read, and in idle the last group
       is read. A stream write still takes the port, and the records and
       power control take only active candidates

The unit bench now fails a read of a memory that the trigger does not name,
or any read while the schedule is not issuing, which catches mutant 3 of seed
2. Mutants 91, 94 and 104 change only SRAM pins, so they have no check.

Unreachable changes
-------------------

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Change
     - Why it is unreachable
   * - seed 2, 7
     - bit 10 of the saturated value of the stream combine
     - two stream sums stay below 2^32 - 1 (specification, Arithmetic), and
       coverage leaves this arm out for that reason
   * - seed 2, 94
     - ``rejected`` reloaded on every edge, not only in ``Check``
     - the shadows behind it change only at acceptance, so every later load
       gives the value that ``Check`` took, and ``rejected`` is read only
       after ``Check``
   * - seed 2, 108
     - ``clear`` ignored in the update of the best candidate
     - ``clear`` is the start of a decision, and power control of the
       previous decision has selected before its result was sent

Unit bench on planted faults
----------------------------

Each planted fault is a copy of ``rtl/srp_sequencer.sv`` in
``build/h_mut/unit`` with one line changed, built with the unit bench as
``make unit-test`` builds it.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - First error
   * - ``seq_m17.sv``
     - ``|(cand_write & 4'b1101)`` in ``sram_active``
     - SRAM gate closed in the cycle after a write to memories 000000010
   * - ``seq_m99.sv``
     - ``drain`` counts down without its condition
     - lane gate open 14 cycles after the last issue, with nothing issued
   * - ``seq_s2m29.sv``
     - ``power_open <= 1'b1``
     - power gate open 3 cycles after the decision
   * - ``seq_s2m109.sv``
     - ``lane_clock_enable`` tied to 1
     - lane gate open 14 cycles after the last issue, with nothing issued
   * - ``seq_s2m3.sv``
     - ``cand_read`` without ``issuing_next & candidates[c]``
     - reads 00000 0001 outside the trigger's memories
   * - ``seq_idle.sv``
     - ``sram_active_last`` held at 1
     - SRAM gate open 4 cycles after the last read or write
   * - ``seq_pshut.sv``
     - ``power_running`` and ``power_busy`` dropped from ``power_open``
     - power gate closed while power control works

Every copy ends ``BENCH FAIL``. ``make unit-test`` passes with the RTL as
committed:

.. code-block:: text

   sequencer: 200 decisions, 21 rejected, lane gate closed in 10112 cycles, open at most 13 cycles after the last issue
   sequencer: SRAM gate checked in 403 cycles after a write
   BENCH PASS

What was not done
-----------------

Sign-off's tally does not count unit benches, so every survivor above stays in
its draw's list, and the scores are those of the release bench. No survivor
has a test in ``tb/``, and ``design.json`` is unchanged. Mutants 10 and 11 of
the gate test pins, and the SRAM pin mutants 91, 94 and 104, have no check
anywhere. Idle power on a netlist built from a faulty RTL, which would show
the gate mutants, was not run. The unit bench writes single beats only between
decisions, not during one.
