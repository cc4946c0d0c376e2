Release 1.1 testbench: feasible mask in the result word
=======================================================

Release 1.1 returns the feasible mask in ``res_data[21:18]``, ``LAST`` takes
the whole word and ``ID`` carries version 0x02. The model, testbench and cases
follow in ``eco/bench.patch``, which ``make eco-sources`` applies to the copy in
``build/eco/src`` after ``eco/rtl.patch``. The 1.0 files stay as they are.

What the patch changes
----------------------

* ``model/srp_model.py``: ``result_word`` takes the mask, forced to 0 for a
  rejected trigger, and ``decide`` passes the final feasible bits of the
  records. ``tests/test_model.py`` checks the review's example word
  0x0014C65A, the mask against the records over 300 aimed decisions, and a
  rejected trigger after a decision with all four candidates feasible.
  ``model/make_cases.py`` is unchanged, and the cases are written again in the
  copy (status 0 then appears with 38 pairs of candidate mask and feasible
  mask, and four rejected triggers follow a nonzero mask).
* ``tb/srp_tb_pkg.sv``: the reference ``decide`` puts the feasible bits into
  the word, so every result of every run checks the mask. The monitor holds
  bits 31:22 at 0 instead of 31:18, and ``ID`` is expected as 0x535202LL.
* ``tb/cloister_srp_tb.sv``: ``test=cases`` reads the cases from
  ``+cases_dir`` (default ``tests/cases``). Sign-off runs the bench from the
  project root, so without it the 1.1 bench would read the 1.0 cases. The new
  run ``test=mask`` lives in ``tb/srp_tb_mask.svh``, included in the bench.
* ``design.json``: ``+test=mask``, ``+cases_dir=build/eco/src/tests/cases`` on
  the cases run, and ``tb`` as the bench's include folder. That makes 11 runs
  of the 12 that sign-off allows.

The mask run
------------

The run loads images in which station k (1 to 4) drives antenna k-1 only and
candidate c antenna c only, so Ik of candidate c is nonzero only for k = c+1
and LIMITk alone decides whether candidate c passes. Station 0 drives all
antennas. Before each decision the bench asks its reference model whether the
limits give the intended mask, and fails the run if they don't, so each case
is known to be made.

.. list-table:: Sections of ``test=mask``
   :header-rows: 1

   * - Section
     - Cases
   * - every set
     - all 15 candidate masks with every feasible subset (80 decisions),
       failed on the limits, on the SINR check or with THRESH on the weakest
       candidate's boundary, with random trigger bits 31:16 in half of them.
       res_data, ``LAST`` and the four ``RESULT_c`` feasible bits are checked
       after each
   * - rejected after feasible
     - after each set with a feasible candidate: an empty candidate mask
       (25) or a reversed range (40), then an open snapshot packet (2) and an
       open candidate packet (2). res_data and ``LAST`` carry mask 0 while
       the records keep their feasible bits
   * - neighbour mask
     - all 16 neighbour masks with every limit 0, so the mask is the
       complement of the neighbour mask
   * - back to back (review E1)
     - 32 pairs with N+1 accepted at r+1, the second chosen, none feasible or
       rejected. ``LAST`` is read back to back from N's acceptance, and every
       edge from r+1 to r+16 meets a read
   * - rst_n in decision N+1
     - at 0, 2, 3, 4, 8, 30, 90 and 160 cycles, with ``LAST`` (nonzero mask)
       read throughout and in the first cycle after. The first trigger after
       is rejected with mask 0
   * - rst_n at the result
     - first sampled low at v-1, v, v+1 (the handshake edge, also after
       ``res_ready`` was held low) and v+2
   * - rst_csr_n alone
     - idle on both ``clk_csr`` phases and during N+1. ``LAST`` and the
       records keep their masks, the first read after the reset is taken at
       M+2, and a decision on the default limits returns the candidate mask
   * - ``ID``
     - version 0x02 read against the lane count

Runs on the 1.1 copy
--------------------

.. code-block:: text

   make eco-sources
   nice -n 10 signoff run signoff/cloister_srp_1_1.toml -j 3 --only lock,design,bench,coverage,mutants --out build/h_bench11/function

The first run used the configuration of 267ef02, with no extra bench. The
last used that of 8b79556, which adds the root gate checks and the held-beat
bench as extra benches, and the final patch.

.. list-table:: ``build/h_bench11/function``, last run
   :header-rows: 1

   * - Run
     - Result
     - Wall time (s)
   * - ``test=workload``
     - BENCH PASS, decision_cycles 2655, lanes 4
     - 0.54
   * - ``test=cases +cases_dir=build/eco/src/tests/cases``
     - BENCH PASS, 9 cases
     - 2.54
   * - ``test=edges``
     - BENCH PASS
     - 0.83
   * - ``test=stream_errors``
     - BENCH PASS
     - 0.10
   * - ``test=collisions``
     - BENCH PASS
     - 0.17
   * - ``test=review``
     - BENCH PASS
     - 0.19
   * - ``test=registers``
     - BENCH PASS
     - 0.03
   * - ``test=resets``
     - BENCH PASS
     - 1.87
   * - ``test=random +seed=1``, ``+seed=2``
     - BENCH PASS, BENCH PASS
     - 0.53, 0.31
   * - ``test=mask``
     - BENCH PASS, 80 of 80 sets, reads at all 16 edges after r
     - 1.05

Coverage passed with 796 of 796 lines and 266 of 266 branches (100%), the
two saturation arms left out by their exclusions as in 1.0.

.. list-table:: Mutants, default draw
   :header-rows: 1

   * - Configuration
     - All modules (bar 85%)
     - Control logic (bar 70%)
     - Survivors
   * - 267ef02, release bench alone
     - 93.3%, 28 of 30, 1 equivalent
     - 85.0%, 17 of 20, 1 equivalent
     - 10, 17, 91, 94, 99
   * - 8b79556, with the extra benches
     - 100%, 30 of 30, 1 equivalent
     - 90.0%, 18 of 20, 1 equivalent
     - 91, 94

The draws are those of 1.0, since they follow each expression's text, and no
mutant of the default draw lies in the mask logic. The five survivors are
those of the 1.0 default draw (``runs/2026-12-23-mutants-1.0.rst``):

* 10 (``scan_en`` inverted at the power gate) and 99 (``drain`` held
  nonzero, lane gate open in idle) change only the gating, and the root gate
  checks catch them.
* 17 (``cand_write[1]`` left out of ``sram_active``) delays the held write of
  beat 256 to the next open edge of the SRAM gate, before any read of that
  memory, so no port or register shows it. The held-beat bench's commit check
  catches it.
* 91 (``tone[4]`` held at 1 outside ``Decide`` and issuing) changes only the
  address that the SRAM port registers take while no read is issued, and the
  macro ignores it. ``tone`` is loaded in ``Decide`` and stepped on every
  issuing cycle.
* 94 (port enable of snapshot SRAM 2 held at 1) makes that macro read on
  every open edge of the SRAM gate. The row of station 2 is taken only when its
  own pass issues a read of the same address, and the gate is closed in idle,
  so only power changes. The gate checks do not judge SRAM pins.

Two more draws ran with the configuration of 8b79556:

.. code-block:: text

   nice -n 10 signoff run signoff/cloister_srp_1_1.toml -j 3 --only mutants --seed 2 --out build/h_bench11/seed2
   nice -n 10 signoff run signoff/cloister_srp_1_1.toml -j 3 --only mutants --seed 3 --out build/h_bench11/seed3

.. list-table:: Mutants, other draws
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Survivors
   * - ``--seed 2``
     - 93.3%, 28 of 30, 2 equivalent, 1 set aside (90.0% by the release bench
       alone)
     - 85.0%, 17 of 20, 1 equivalent (80.0% alone)
     - 3, 7, 94, 104, 108
   * - ``--seed 3``
     - 100%, 30 of 30 (96.7% alone)
     - 100%, 20 of 20, 1 set aside
     - none

The survivors of seed 2 are those of the 1.0 seed 2 draw, with the reasons
given there: inactive candidates read but never recorded (3), the unreachable
saturation arm of the stream combine (7), the port enable of snapshot SRAM 4
held at 1 (104, as 94 above) and ``clear`` ignored by the best candidate,
which is selected before the result is sent (108). Mutant 94 reloads
``rejected`` on every edge. In 1.1 that register also forces the mask to 0,
but its inputs (candidate mask, loaded bits and ranges) are registered at
acceptance, so every reload gives the value of the check. In seed 2 a mutant
of the feasible record's write (100) and in seed 3 one of the ``ID`` decode
(6) were caught. No draw put a mutant on the mask terms themselves, so the
faults below stand in for them.

Checks seen to fail
-------------------

The mask run was built with the final bench, on sign-off's Verilator command
line, against the 1.0 RTL and against copies of the patched RTL with one fault
each (``build/h_bench11/broken``, logs in ``build/h_bench11/obj``).

.. list-table::
   :header-rows: 1

   * - Design
     - ``test=mask``
     - First lines
   * - 1.0 RTL
     - BENCH FAIL, 317 mismatches
     - ``read of 0x00 returned 53520104``, then every result word with a
       nonzero mask
   * - mask not forced to 0 on a rejected trigger
     - BENCH FAIL, 223
     - ``trigger 00001f03: res_data 00060003, expected 00020003``
   * - ``LAST`` bits 21:18 left out of the read (review E2)
     - BENCH FAIL, 2824
     - ``read of 0x0c returned 00004402, expected 00044402``
   * - mask bits of res_data and ``LAST`` loaded on every edge (review E1)
     - BENCH FAIL, 3331
     - ``back to back, round 0: LAST read at edge r-252 returned 001a00a9,
       expected 000200a9``
   * - ``ID`` version left at 0x01
     - BENCH FAIL, 4
     - ``read of 0x00 returned 53520104, expected 53520201 or 53520202``
   * - ``LAST`` bits 21:18 not reset by ``rst_n``
     - BENCH FAIL, 46
     - ``read of 0x0c returned 00040000, expected 00000000``
   * - mask set for every candidate of a chosen result
     - BENCH FAIL, 299
     - ``trigger 4e861f02: res_data 003c4402, expected 00044402``

On the patched RTL the mask run passes, and ``test=cases`` with the written
cases passes there and fails on the 1.0 RTL (188 mismatches). The E1 fault
passes every section before the back-to-back one, because the records do
not move between decisions there. The model tests pass in the copy (74
passed, with pytest from a virtual environment in ``build/h_bench11``). Against the 1.0 cases, 18 case tests of the model fail, which is
why the copy writes the cases again.

Release 1.0
-----------

.. code-block:: text

   nice -n 10 signoff run signoff/cloister_srp.toml -j 3 --only lock,design,bench --out build/h_bench11/base

The 1.0 bench passes on the 1.0 design: lock, design and bench (14 of 14
items, 10 runs), with the figures of the release (decision_cycles 2655).

Not run, and weaknesses
-----------------------

* Gate-level simulation was not run, nor any check on a netlist. The mask run
  checks each bit on its own, so a reversed order of the four mask bits in the
  ECO netlist would fail there.
* ``+cases_dir`` names ``build/eco/src``, because ``eco/design_json.py``
  points the bench's files and data into the copy but not its plusargs. If
  the copy moves, the cases run fails as unreadable.
* Between r and the next ``res_valid`` the interface does not define
  ``res_data``, so the bench judges a mask that follows the records there
  only through ``LAST``.
* The v-1 and v cases of the result reset take the decision's length from
  the same trigger run just before, and fail if two identical decisions
  differ in length.
* The Testbench runs table of the specification has no row for
  ``test=mask`` yet.
