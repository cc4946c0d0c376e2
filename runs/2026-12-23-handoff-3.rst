Timing models and readback of the signed-off hand-off views (commit 3cae1d9)
=============================================================================

The clean ``make signoff`` of commit 3cae1d9 (`record <2026-12-23-route-6.rst>`__)
ended SIGNOFF PASS, then wrote the hand-off views and ran ``make model-check``
on them as part of the same run. This record takes the model check from that
run's log and output folder, and adds the two things that ``make signoff``
does not run: the readback of the LEF and the six models into OpenROAD, and
the IR drop split. Nothing was rebuilt or re-extracted. The database,
sign-off's extraction and the views are those of the run, kept read-only in
its build folder (``$RUN`` below).

.. code-block:: text

   make signoff NUM_CORES=12 SIGNOFF_JOBS=10          # in the clean clone, runs make model-check
   make handoff-readback HANDOFF_DIR=$RUN/handoff HANDOFF_READBACK_OUT=build/handoff3/readback
   python3 scripts/ir_split.py $RUN/signoff/cloister_srp

The model check read sign-off's SPEF of each corner (``handoff: SS parasitics
from build/signoff/cloister_srp/parasitics/SS.spef``, and the same for TT and
FF), so the block side is timed on exactly the parasitics that sign-off
judged. The method is described in `the first record of the check
<2026-12-23-handoff-2.rst>`__. The run's model check and project checks both
passed, and it ended with ``exit 0 seconds 6409``.

Model check
-----------

The block sessions found the mean arrivals that sign-off's clocks group
reports for the run (270.2, 209.9 and 179.6 ps for ``clk``, 287.8, 216.4 and
175.9 ps for ``clk_csr``)::

   model_check: block at SS, mean arrival 270.1883102927187 ps (clk), 287.82364900895436 ps (clk_csr)
   model_check: block at TT, mean arrival 209.94417342035555 ps (clk), 216.4075701658938 ps (clk_csr)
   model_check: block at FF, mean arrival 179.6337342347637 ps (clk), 175.89083522682586 ps (clk_csr)

Every corner passed. The SS lines as the check printed them::

   model_check: SS LEF and Liberty loaded, 406 signal pins, area 30395.824219 um2
   model_check: SS input_setup  290 ports, most optimistic    +4.97 ps at cand_tdata[45] (block 209.95, model 214.92, block path cand_write_data[45]$_DFF_P_/D)
   model_check: SS input_setup  290 ports, most pessimistic   -9.48 ps at cand_tdest[1] (block 69.19, model 59.71, block path u_cand_ingress.pending[3]$_SDFF_PN0_/D)
   model_check: SS input_hold   290 ports, most optimistic   +17.88 ps at cand_tdest[1] (block 128.63, model 146.51, block path u_cand_ingress.beat_dest[2]$_DFF_P_/D)
   model_check: SS input_hold   290 ports, most pessimistic   +0.76 ps at csr_araddr[4] (block 120.14, model 120.90, block path u_regfile.read_data[0]$_DFF_P_/D)
   model_check: SS output_late   75 ports, most optimistic    +0.75 ps at scan_out[5] (block 384.53, model 385.28, block path g_lane[3].u_lane.stage5_imag[39]$_DFF_P_/QN)
   model_check: SS output_late   75 ports, most pessimistic   +0.13 ps at csr_rdata[29] (block 659.51, model 659.64, block path u_regfile.read_masked$_DFF_P_/QN)
   model_check: SS output_early  75 ports, most optimistic    +5.02 ps at cand_tready (block 183.05, model 188.07, block path cand_tready$_SDFF_PN0_/QN)
   model_check: SS output_early  75 ports, most pessimistic   +0.61 ps at csr_rdata[3] (block 179.83, model 180.44, block path u_regfile.read_data[3]$_DFF_P_/QN)
   model_check: PASS SS, model within 30.0 ps of the block on every optimistic difference

.. list-table:: Largest differences, model minus block, in ps, with the block path's other end
   :header-rows: 1

   * - corner
     - check
     - most optimistic
     - most pessimistic
   * - SS
     - input setup (290 ports)
     - +4.97 ``cand_tdata[45]`` to ``cand_write_data[45]``
     - -9.48 ``cand_tdest[1]`` to ``u_cand_ingress.pending[3]``
   * - SS
     - input hold
     - +17.88 ``cand_tdest[1]`` to ``u_cand_ingress.beat_dest[2]``
     - +0.76 ``csr_araddr[4]`` to ``u_regfile.read_data[0]``
   * - SS
     - clock-to-output, late (75 ports)
     - +0.75 ``scan_out[5]`` from ``g_lane[3].u_lane.stage5_imag[39]``
     - +0.13 ``csr_rdata[29]`` from ``u_regfile.read_masked``
   * - SS
     - clock-to-output, early
     - +5.02 ``cand_tready`` from its own flop
     - +0.61 ``csr_rdata[3]`` from ``u_regfile.read_data[3]``
   * - TT
     - input setup
     - +3.19 ``cand_tdata[89]`` to ``cand_write_data[89]``
     - -8.96 ``cand_tdest[1]`` to ``u_cand_ingress.pending[3]``
   * - TT
     - input hold
     - +13.89 ``cand_tdest[1]`` to ``u_cand_ingress.pending[0]``
     - +0.45 ``csr_wdata[20]`` to ``threshold[20]``
   * - TT
     - clock-to-output, late
     - +0.28 ``res_valid`` from its own flop
     - +0.06 ``csr_rdata[29]`` from ``u_regfile.read_masked``
   * - TT
     - clock-to-output, early
     - +3.27 ``cand_tready`` from its own flop
     - +0.43 ``csr_rdata[3]`` from ``u_regfile.read_data[3]``
   * - FF
     - input setup
     - +2.27 ``rst_n`` to ``lane_clock_enable``
     - -6.65 ``cand_tdest[1]`` to ``u_cand_ingress.pending[3]``
   * - FF
     - input hold
     - +10.07 ``cand_tdest[1]`` to ``u_cand_ingress.pending[0]``
     - +0.32 ``csr_wdata[22]`` to ``limit[86]``
   * - FF
     - clock-to-output, late
     - +0.14 ``scan_out[9]`` from ``g_lane[2].u_lane.stage5_real[105]``
     - -0.10 ``scan_out[4]`` from ``entry_group_end``
   * - FF
     - clock-to-output, early
     - +2.25 ``res_data[15]`` from its own flop
     - +0.31 ``csr_rdata[15]`` from ``u_regfile.read_data[15]``

Of the 365 ports compared (290 inputs, 75 outputs), 38 have no timed path in
either view: the unread inputs ``csr_araddr[1:0]``, ``csr_awaddr[1:0]`` and
``trig_data[31:16]``, and the constant outputs ``csr_bresp``, ``csr_rresp``
and ``res_data[31:18]``. These are the 20 unread inputs and 18 constant
outputs that sign-off's structure check lists.

No block table names an ``u_macro`` pin, so no port path of the comparison
starts or ends at an SRAM and no figure in the table rests on the
typical-only SRAM Liberty. What does rest on it is the SRAMs' share of the
models' leakage (1,160.1 uW of 1,689.6 uW at SS, 1,231.3 uW at TT and
1,204.7 uW at FF) and the ``clk`` insertion arcs, whose latest sink at TT and
FF is an SRAM clock pin. Both are estimates at SS and FF.

The stream control inputs
-------------------------

As on the run of 7e38df9, the only inputs off by more than 5 ps in setup are
stream control pins, and they are also the largest in hold. They are nine
now: ``snap_tvalid``, ``snap_tlast``, ``snap_tdest[2:0]``, ``cand_tvalid``,
``cand_tlast`` and ``cand_tdest[1:0]``. Their nets in the SS SPEF hold 12.4
to 17.5 fF (against 0.5 fF for ``snap_tdata[63]``), down from 21 to 28 fF
on the run of 7e38df9, and the errors fell with them.

.. list-table:: Stream control inputs, hold, model minus block, ps (block hold slack in parentheses)
   :header-rows: 1

   * - pin
     - net (fF)
     - SS
     - TT
     - FF
   * - ``cand_tdest[1]``
     - 15.8
     - +17.9 (128.6)
     - +13.9 (85.1)
     - +10.1 (57.6)
   * - ``cand_tlast``
     - 15.9
     - +15.8 (93.9)
     - +12.4 (67.7)
     - +9.5 (48.2)
   * - ``snap_tdest[2]``
     - 16.4
     - +15.8 (108.1)
     - +12.6 (73.5)
     - +8.9 (51.1)
   * - ``snap_tlast``
     - 13.4
     - +11.4 (65.0)
     - +9.6 (43.5)
     - +7.7 (28.9)

The smallest ratio of block hold slack to error is 3.7, at ``snap_tlast`` at
FF, so the models can be used as they are. The next largest hold errors are
on a few ``csr_wdata`` bits with nets of about 7 fF (+7.39 ps on
``csr_wdata[3]`` at SS, with 112.5 ps of hold slack). Every other input is
within 5.0 ps in setup and every output within 5.0 ps.

.. list-table:: Largest differences against the run of 7e38df9, most optimistic / most pessimistic, ps
   :header-rows: 1

   * - corner
     - check
     - 7e38df9, `record <2026-12-23-handoff-2.rst>`__
     - 3cae1d9
   * - SS
     - input setup
     - +5.1 / -17.0 (``cand_tlast``)
     - +5.0 / -9.5 (``cand_tdest[1]``)
   * - SS
     - input hold
     - +27.6 (``cand_tlast``) / +0.7
     - +17.9 (``cand_tdest[1]``) / +0.8
   * - SS
     - clock-to-output, late
     - +0.7 / +0.2
     - +0.8 / +0.1
   * - SS
     - clock-to-output, early
     - +5.0 / +0.6
     - +5.0 / +0.6
   * - FF
     - input hold
     - +15.7 (``snap_tvalid``) / +0.3
     - +10.1 (``cand_tdest[1]``) / +0.3
   * - FF
     - clock-to-output, early
     - +2.4 / +0.3
     - +2.3 / +0.3

LEF and Liberty read back
-------------------------

``make handoff-readback`` read the technology and cell LEFs, both SRAM LEFs,
the hand-off LEF and the late and early model of every corner, linked the
empty top ``readback_top`` and timed one path a corner with propagated
clocks. It passed::

   handoff_readback: LEF cloister_srp, class BLOCK, 219.333 x 138.583 um, symmetry X Y
   handoff_readback: LEF signal pins 406, supplies VDD (34 shapes), VSS (35 shapes) on M9
   handoff_readback: Liberty cloister_srp_SS, 421 pins, area 30395.8 um2
   ...
   handoff_readback: Liberty cloister_srp_FF_early, 421 pins, area 30395.8 um2
   handoff_readback: linked readback_top, instance block of cloister_srp, 406 signal pins connected
   handoff_readback: SS max worst slack 395.47 ps from block/cand_tready to cand_tready
   handoff_readback: SS min worst slack -202.01 ps from snap_tlast to block/snap_tlast
   handoff_readback: TT max worst slack 524.31 ps from block/cand_tready to cand_tready
   handoff_readback: TT min worst slack -159.60 ps from snap_tlast to block/snap_tlast
   handoff_readback: FF max worst slack 593.42 ps from block/cand_tready to cand_tready
   handoff_readback: FF min worst slack -142.59 ps from snap_tlast to block/snap_tlast
   handoff_readback: PASS the LEF and the Liberty of SS, TT and FF load and link without error

The only warning was STA-1062 for ``clk_csr``, generated at its own port, as
before. The readback ports have zero delay, so the negative hold slack only
says that an input must arrive after the block's mean arrival, which the
budgets in the model check provide. The hand-off logs of the run give the
views' own figures::

   handoff: SS model, area 30395.825 um2, leakage 1689.58 uW, build/handoff/cloister_srp_SS.lib
   handoff: TT model, area 30395.825 um2, leakage 1231.32 uW, build/handoff/cloister_srp_TT.lib
   handoff: FF model, area 30395.825 um2, leakage 1204.73 uW, build/handoff/cloister_srp_FF.lib
   handoff: func, mean arrival of clk at SS 270.2 ps
   handoff: func, mean arrival of clk_csr at SS 287.8 ps
   handoff: pins west M4 203
   handoff: pins north M5 170
   handoff: pins east M4 33

IR drop split
-------------

``scripts/ir_split.py`` on the run's sign-off folder passed its consistency
bound on both rails this time (exit 0), so the integration notes give both
splits::

   VDD: worst drop 13.2 mV (2.09% of 0.630 V) at clkbuf_4_9_0_g_lane\[0\].u_lane.clk (158.19, 34.29); sign-off's log: 13.2 mV, 2.09%
     rebuilt path drop 11.4 mV; worst 1% of cells agree within 23.1% of the worst drop
     M8                                                 4.84 mV  42.5%  M8 4.84
   VSS: worst drop 13.4 mV (2.12% of 0.630 V) at clkbuf_3_4_0_g_cand\[0\].u_sram.clk (114.78, 19.98); sign-off's log: 13.4 mV, 2.12%
     rebuilt path drop 11.3 mV; worst 1% of cells agree within 26.5% of the worst drop
     M5 to M7 with V5 and V6                            4.03 mV  35.6%  M5 0.39 M6 0.60 M7 1.82 V5 1.11 V6 0.11

.. list-table:: Split of the worst drop, mV
   :header-rows: 1

   * - part
     - VDD, 7e38df9
     - VDD, 3cae1d9
     - VSS, 3cae1d9
   * - M9 from the bumps
     - 0.24
     - 0.73
     - 1.62
   * - M8
     - 5.12
     - 4.84
     - 1.91
   * - V7 and V8 stacks
     - 0.36
     - 0.36
     - 0.26
   * - M5 to M7 with V5 and V6
     - 1.68
     - 1.97
     - 4.03
   * - stacks down to M2
     - 1.40
     - 1.65
     - 0.88
   * - M1 and M2 rails with V1
     - 2.75
     - 1.83
     - 2.62
   * - rebuilt path / sign-off's worst
     - 11.6 / 14.1
     - 11.4 / 13.2
     - 11.3 / 13.4
   * - agreement with sign-off's cell drops (bound 30%)
     - 26.8%
     - 23.1%
     - 26.5%

On the run of 7e38df9 the VSS split missed the bound at 30.9%, and its worst
cell stood under the clock pins. Here the worst VSS cell is in an SRAM
channel, as are 234 of the 262 cells within 10% of the worst drop. VSS
passes with 3.5 points to spare, so a small change in the grid or the load
could take it over the bound again.

Not run
-------

``make handoff`` and ``make model-check`` were not run again outside the
clean run, and the views were not read by any tool but OpenROAD. There is no
model of ``shift``, so scan timing was not compared. The models were compared
only with the locked driver. The three instances have not been timed
together, and the window between ``clk`` and ``clk_csr`` is not in the
models.
