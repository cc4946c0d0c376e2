Clean sign-off of release 1.2 (commit b9ecf66)
==============================================

Release 1.2 is the main line's re-implementation of 1.1 for idle power. This
is its one clean ``make signoff``: a fresh clone of b9ecf66, the locked limits
copied in beside it, and an empty build folder of its own.

.. code-block:: text

   git clone <repository> rel12a && cd rel12a          # commit b9ecf66
   # the locked limits copied in (no file changed); build/ an empty folder of its own
   make signoff NUM_CORES=12 SIGNOFF_JOBS=10

It ran in one piece from 17:52:57 to 20:34:12, 9,675 s (161 minutes), with
exit status 0. The final database was written 89 minutes in and the sign-off
report 103 minutes in; the hand-off views, the model check, the arc and LEF
comparisons and the project checks took the rest. The machine was shared:
for 19 minutes a CI run of the same commit at the lowest priority, and for
about 25 minutes the idle split of the tree below and a picture script.

.. code-block:: text

   SIGNOFF PASS cloister_srp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   model_check: PASS SS, TT and FF, model within 5.0 ps of the block on every optimistic difference
   arc_compare: 2328 arcs worse by more than 10 ps, 0 missing, new or unparsed; PASS (see below)
   lef_compare: PASS pins and outline, 0 differences; nothing else differs
   project-checks: 9 passed, 0 failed
   MAKE_SIGNOFF rc=0 seconds=9675

What the flow did
-----------------

- Pins: ``flow/pins.tcl`` placed the 406 signal pins from
  ``signoff/start/cloister_srp_1_1_pins.def`` (FLW-0967), and they were all
  still there after the pin placer (FLW-0968).
- Tree (4_cts, 18:20): 8 root and 2 bank gates under ``clk``, 1 root and 2
  bank gates under ``clk_csr``. 10 gates moved up their paths with 22 buffers
  below them, and 12 of the tree builder's buffers above the gates were
  removed (FLW-0950). One round of RVT BUFx12f brought ``clk`` to -0.4 ps
  (SS) and -2.9 ps (FF) of 1.1's mean arrival as the flow estimates it; six
  rounds (five RVT, one LVT) brought ``clk_csr`` to +3.3 and -0.2 ps
  (FLW-0943). Setup after repair +10.4 ps; shift hold repair inserted 5,121
  buffers and functional repair 13.
- Idle power at the tree (``make idle-split`` on this run's 4_cts.odb,
  placement parasitics, before leakage recovery): 1.4739 mW at SS and
  0.6837 mW at TT, of which 0.0693 mW in the 3 trunk buffers above the root
  gates (0.228 mW on the first 1.2 tree), 0.2972 mW in the 19 cells of the
  free-running ``clk`` branch, 0.1285 mW in the ``clk_csr`` tree and
  0.9158 mW leakage at SS.
- Global route: overflow 0 on every layer, setup +10.1 ps.
- Detailed route: 0 violations. Closure ECO: before setup +17.3 ps, FF hold
  +6.0 ps, one slew miss; after +17.3 and +8.4 ps, slew 0, 5 cells changed,
  59 nets routed again, 0 clock leaf buffers needed.
- Leakage recovery: 4,186 cells to RVT, setup 17.3 to 10.1 ps, hold 8.4 ps.

Sign-off figures
----------------

From ``build/signoff/cloister_srp/report.json`` (``runs/signoff.csv`` holds
the recorded figures):

- setup ``func`` SS +10.1, TT +174.3, FF +226.9 ps; ``shift`` SS +1,472.3,
  TT +1,639.0, FF +1,726.2 ps; TNS 0 in every mode and corner;
- hold, both modes: SS +29.1, TT +18.5, FF +8.4 ps;
- frozen against 1.1's start: ports, pins, pin order and outline 0 changes;
- mean clock arrival (sign-off's ``clock_arrival``), against 1.1's
  270.2 / 209.9 / 179.6 and 287.8 / 216.4 / 175.9 ps: ``clk`` SS 270.8
  (+0.6), TT 209.1 (-0.8), FF 177.6 (-2.0); ``clk_csr`` SS 292.3 (+4.5),
  TT 216.6 (+0.2), FF 175.7 (-0.2) ps;
- port skew 38.2 ps (``clk`` at SS, limit 44.45), clock skew 72.1 ps, clock
  pin slew at TT 35.4 ps (0 of 5,680 pins over 60);
- IR drop at SS: VDD 2.30% (14.5 mV), VSS 2.07% (13.1 mV), at 65.83 mW in all;
- 56,107 placed cells, 5,679 registers, die 30,395.8 um2; DRC 0 (sampled
  windows), router 0, LVS, routing, equivalence 6 of 6, gate-level 22 of 22;
- decision time 2,655 cycles at 4 lanes; coverage 100% lines and branches;
  mutants 100%, control 90.0%.

Project checks
--------------

.. code-block:: text

   scan_shift: 48 of 48 chain shifts end to end (16 chains at clk_csr -50, +0, +50 ps), 5679 flops, lengths 354 to 355
   four_state: 9 of 9 control outputs known after rst_n for 16 clk and rst_csr_n for 4 clk_csr cycles
   clock_report: clk     at SS, 5403 sinks, insertion delay mean 279.0 ps, max 318.7 ps at g_cand[2].u_sram.u_macro/clk, skew 79.9 ps
   clock_report: clk_csr at SS,  285 sinks, insertion delay mean 299.1 ps, max 302.0 ps, skew 5.6 ps
   clock_report: clk     at TT, mean 215.0, max 249.8, skew 63.0; FF mean 182.2, max 215.2, skew 55.0 ps
   clock_report: clk_csr at TT, mean 221.2, max 224.6, skew 5.2; FF mean 179.1, max 183.0, skew 5.8 ps
   floorplan: utilization 54.0% at synthesis
   vt_mix: 56107 cells: SLVT 2310 (4.1%), LVT 5885 (10.5%), RVT 47912 (85.4%)
   idle_power: SS idle 1.4034 mW, load 27.1433 mW; TT idle 0.6885 mW, load 32.3117 mW; 5.2% at SS (2.1% at TT) against at most 15%
   idle_census: PASS, 48 registers clocked in idle, all in the wake set
   output_slew: worst snap_tready 208.6 ps against 320.0 ps, margin 111.4 ps; 93 output ports within their limit
   leakage at TT: standard cells 86.34 uW before recovery (6_1_fill.odb), 74.10 uW after; SRAMs 1,160.10 uW
   sram_power: 9 SRAMs at or above 3 mW (256x64) and 5 mW (256x128)

The clock report's means (all registers, no derate) against 1.1's clean run:
``clk`` 279.0 / 215.0 / 182.2 ps against 277.5 / 215.3 / 183.9 (+1.5, -0.3,
-1.7), ``clk_csr`` 299.1 / 221.2 / 179.1 against 291.9 / 219.4 / 178.2
(+7.2, +1.8, +0.9).

Hand-off views and comparisons
------------------------------

``make handoff`` wrote the GDS, LEF, both netlists, the SPEF, SDC and six
Liberty models, each corner's in a session of its own. ``make model-check``
passed at SS, TT and FF; the most optimistic difference is 0.01 ps.

``make lef-compare`` found the 1.2 LEF equal to 1.1's in outline and in all
408 pins (layer and shapes), and nothing else differs.

``make arc-compare`` compared 1,334 arc edges in each of the six views with
1.1's models. 2,328 of the 8,004 are worse by more than 10 ps. No arc is
missing or new. The largest are on the register-file port: ``csr_arvalid``
input setup +177.6 ps at SS (from -80.8 to 96.8 ps), because it now also
enables ``u_read_gate``, an ICG that stands under the clock entry and so gets
its clock about 230 ps before the registers; ``csr_araddr[4:2]`` setup up to
+172.0 ps (411.4 to 583.4 ps at SS), through the read multiplexer; and the
``scan_out`` clock-to-output up to +174.9 ps. Each of these stays within the
locked port budget, which sign-off checks. ``make arc-table`` lists them by
port in ``doc/arc_changes_1_2.rst``.

New checks seen failing
-----------------------

Each new check was run once on a bad input before this run:

- ``flow/pins_check.tcl`` on a copy of the start DEF with ``snap_tdata[0]``
  moved up by 108 nm: ``[ERROR FLW-0965] 1 of 406 signal pins differ from
  release 1.1's (406 in the start): {snap_tdata[0]}``.
- ``scripts/lef_compare.py`` on a copy of 1.1's LEF with ``cand_tdata[0]``
  moved up by 72 nm: ``lef_compare: FAIL pin cand_tdata[0]: ...`` and
  ``FAIL pins and outline, 1 differences``; against 1.1's LEF itself it
  passes with nothing else differing.
