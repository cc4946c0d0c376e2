Scan chains with one lock-up latch crossing
============================================

With one clock domain a chain, the 16 chains could not balance. The
``clk_csr`` domain has too few flops for a chain of its own at the common
length, so the full run's placement (flow 749cd10) ended with one short chain.
``scripts/check_floorplan.py`` with the new chain checks, on that run's
``3_place.odb``::

   chain 6: 389 flops on clk
   FAIL chain 7 runs on clk_csr, not clk or clk_csr then clk
   chain 7: 283 flops on clk_csr
   FAIL 0 chains cross from clk_csr to clk, not exactly one
   MISS chain lengths run from 283 to 389, more than 10% apart (listed in signoff/pending as scan_balance)

Fix
---

``flow/scan_stitch.tcl`` now lets one chain cross. The ``clk_csr`` flops head
it in a serpentine of their own, and the ``clk`` flops nearest the end of that
serpentine fill it up to the common length behind a lock-up latch. The other
15 chains are bands of the remaining ``clk`` flops, as before. The latch
(``scan_lockup_latch``) is a DLLx1, which the Liberty gives as
``enable : "!CLK"``, on the clock net of the last ``clk_csr`` flop. In
``shift`` it closes on the rising edge and passes the bit at the falling edge,
so the first ``clk`` flop takes it half a period later whichever of the two
clock ports is ahead within the 50 ps window.

In ``func`` the latch opens on the ``clk_csr`` falling edge, which is a ``clk``
rising edge, and the next SI pin is checked for hold against that same edge
with the 58 ps window. The stitcher puts three RVT HB4xp67 cells
(``scan_lockup_delay_0`` to ``_2``) on that net. The nets into the cells are
``dont_touch``, which keeps them through the buffer removal at the start of
global placement. The cells and the last net are left free, because of the
fault below, and so that hold repair can still add delay there.

The scan shift simulation now drives the two clock ports from one test clock,
with ``clk_csr`` 50 ps ahead, level and 50 ps behind, and checks every chain
end to end on the netlist written from the database.

Trials
------

Variant ``scan3`` at one and two threads, on the working-tree RTL of 07:22
over commit 9c5b752 (the RTL was being changed at the time, which does not
matter to the stitching). ``make global-place``, then the flow on through the
clock tree with that RTL held in a snapshot. The design has 5,478 scan flops,
284 of them on ``clk_csr``, and the chains came out the same in every trial.
``check_floorplan.py`` on ``4_cts.odb`` of the last trial::

   chain 6: 342 flops on clk
   chain 7: 343 flops on clk_csr then clk, 284 and 59 flops either side of lock-up latch scan_lockup_latch (DLLx1_ASAP7_75t_R on clk_csr, 3 buffers behind it)
   chain 8: 342 flops on clk
   chain lengths run from 342 to 343, 0.3% apart
   check_floorplan: 0 failures, 0 listed misses

The first trial had two HB4xp67 cells, both ``dont_touch``. The post-tree hold
repair wanted delay on the crossing and stopped::

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'scan_lockup_latch/Q'.

The repair leaves out ``dont_touch`` loads and then calls the insertion with
none left. A session on the placed database with only the crossing timed
(150 ps of hold window) stopped the same way, and with the nets fixed instead
of the cells it kept both cells through ``remove_buffers`` and put two buffers
on the last net. The second trial, built that way, passed the tree stage, but
the repair added two BUFx2 cells on the crossing. The latch's clock arrived
44 ps before that of the next flop (``result_word[1]``, behind a clock gate),
so the two cells left the path short. The third trial has three cells, and
the repair left the net alone.

Timing of the crossing in ``func``, from OpenSTA with one corner loaded,
``constraints/func.sdc`` as sign-off reads it and wires estimated from
placement, propagated clocks on ``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - trial
     - cells
     - hold FF, placed
     - hold FF, tree
     - setup SS, tree
     - cells added by repair
   * - 1
     - 2 HB4xp67, cells fixed
     - +56.2 ps
     - not reached (RSZ-3009)
     -
     -
   * - 2
     - 2 HB4xp67, nets fixed
     - not timed
     - +22.2 ps
     - +320.1 ps
     - 2 BUFx2
   * - 3
     - 3 HB4xp67, nets fixed
     - +71.9 ps
     - +22.4 ps
     - +302.1 ps
     - none

The path of trial 3 at FF::

   1112.2 v scan_lockup_latch/CLK (DLLx1_ASAP7_75t_R)
   1135.3 ^ scan_lockup_latch/Q (DLLx1_ASAP7_75t_R)
   1170.5 ^ scan_lockup_delay_0/Y (HB4xp67_ASAP7_75t_R)
   1206.8 ^ scan_lockup_delay_1/Y (HB4xp67_ASAP7_75t_R)
   1243.3 ^ scan_lockup_delay_2/Y (HB4xp67_ASAP7_75t_R)
   1165.5 ^ result_word[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   1223.5   inter-clock uncertainty, then -2.6 library hold time
     22.4   slack (MET)

The latch's own input keeps +52.6 ps of hold at FF. In ``shift`` (trial 2,
``scan_en`` free as in the flow) the crossing has +2,022 ps of hold at FF, the
half period that the latch gives.

.. list-table::
   :header-rows: 1

   * - figure
     - full run, flow 749cd10
     - ``scan3``, trial 3
   * - chain lengths
     - 283 to 389 (27% apart)
     - 342 to 343 (0.3% apart)
   * - chains crossing from ``clk_csr`` to ``clk``
     - none
     - one (chain 7), through the latch
   * - ``scripts/scan_shift.py``
     - 16 of 16 chains, final netlist
     - 48 of 48 (16 chains at ``clk_csr`` -50, 0 and +50 ps), netlist of ``4_cts.odb``

Checks on bad inputs
--------------------

.. list-table::
   :header-rows: 1

   * - input
     - check
     - result
   * - full run's ``3_place.odb`` (flow 749cd10)
     - ``check_floorplan.py``
     - FAIL: a chain on ``clk_csr`` alone, no crossing, 27% apart (listed)
   * - ``scan3`` trial 2 placement with ``tests/cases/scan_crossing_no_latch.tcl``
     - ``check_floorplan.py``
     - FAIL: chain 7 crosses without a lock-up latch
   * - same
     - ``scan_shift.py``
     - FAIL: chain 7 at ``clk_csr`` -50 ps, 206 wrong bits from edge 343
   * - ``scan3`` trial 2 placement with ``tests/cases/scan_crossing_reversed.tcl``
     - ``check_floorplan.py``
     - FAIL: chain 7 runs on ``clk`` then ``clk_csr``, no crossing
   * - same
     - ``scan_shift.py``
     - FAIL: chain 7 at ``clk_csr`` +50 ps, 206 wrong bits from edge 343
   * - ``tests/cases/scan_chains_off_by_one.txt`` on the trial 2 placement
     - ``scan_shift.py``
     - FAIL: chain 7 at each skew, 203 wrong bits from edge 345

Each bad database shifts correctly with both clocks level, so only the skewed
runs find them.

Not checked
-----------

Sign-off did not run on these trials. Its structure check will find the latch,
which needs an ``[[allow]]`` entry, and equivalence, the crossings check and
the shift mode with ``scan_en`` held at 1 were not run with it. The trials
stopped at the clock tree, so there is no routed or extracted figure for the
crossing. The flops are stitched by their places after the first global
placement, before the pins are placed, and the final placement moves them, so
chain wire length was not judged.
