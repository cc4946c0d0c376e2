Bench at one and two lanes, and the lane gate's closing
=======================================================

The review of the lane and power gating (row R16) ran sign-off's bench with
``LANES`` at 1 and 2 as well as 4. At one lane ``test=resets`` failed on the
HEAD of that day and on its parent alike:

.. code-block:: text

   MISMATCH at 137971.332 ns ... res_data 00010055 after rst_n

Cause
-----

The point "``rst_n`` 184 cycles into a decision" puts the first edge k that
samples ``rst_n`` low in the sequencer's ``Send`` state, and only the
one-lane decision length lines a point up so. At k, ``res_valid`` follows the
port and falls, while ``res_data`` takes its reset from the registered copy
``core_rst_n`` and loads the result word (0x00010055, the model's expected
word). It is cleared at k+1. The Resets table of ``doc/interface.rst`` gives
``res_data`` as 0 from edge k+1, so the design meets it. The bench demanded 0
one cycle early. At four lanes the same cycle held a non-zero word at none of
51 reset points, at one lane at 1 of 52.

The bench now lets through exactly the expected word in the one cycle after
k, during a decision. Any other word still fails, and from k+2 on the check is
unchanged. With a planted fault that loads the word with bit 0 flipped at k,
it failed as it should (``res_data 00010054 after rst_n``).

.. list-table:: ``signoff run --only bench`` with the narrowed check
   :header-rows: 1

   * - ``LANES``
     - result
     - longest decision (cycles)
   * - 1
     - 14 of 14 passed
     - 10,295 (limit 10,540)
   * - 2
     - 14 of 14 passed
     - 5,175 (limit 5,420)
   * - 4
     - 14 of 14 passed
     - 2,655 (limit 2,860)

The lane gate's closing
-----------------------

The mutation run leaves a survivor in ``srp_sequencer`` that holds the
``drain != 0`` condition at 1, so ``drain`` wraps and the lane gate stays open
15 of every 16 idle cycles. Nothing at the ports changes, because every lane
register counts only under its valid bit, so no port-level bench can see it.
``tests/unit/srp_sequencer_tb.sv`` now drives 200 decisions (rejected ones,
idle gaps, ``rst_n`` in mid-run and a stalling MAC) and checks that the lane
gate is open from each issue through 10 cycles after it and closed from 14
cycles after the last issue. It runs in ``make unit-test``.

.. code-block:: text

   sequencer: 200 decisions, 24 rejected, lane gate closed in 7673 cycles, open at most 13 cycles after the last issue
   BENCH PASS                                               (RTL as committed)
   ERROR lane gate open 14 cycles after the last issue, with nothing issued
   BENCH FAIL                                               (the surviving mutant)

Sign-off's mutant tally does not count the unit bench, so the survivor stays
in its list. Idle power would also show it on a netlist built from the faulty
RTL, which was not run.
