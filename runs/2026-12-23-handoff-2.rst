Timing models and readback of the clean run's hand-off views (commit 7e38df9)
==============================================================================

We compared each timing model that the clean ``make signoff`` of commit 7e38df9
wrote (`record <2026-12-23-route-4.rst>`__) with the routed block, at SS, TT
and FF, and read the LEF and the six models back into OpenROAD. The database,
sign-off's extraction and the views are those of that run, kept read-only in
its build folder (``$RUN`` below). Nothing was rebuilt: the views are the ones
that run's ``make handoff`` wrote. The run is not signed off (clock insertion
and clock-pin slew are open), so these are the figures of the best routed
database, not of a signed-off one.

.. code-block:: text

   make model-check MODEL_CHECK_DATABASE=$RUN/flow/results/asap7/cloister_srp/base/6_final.odb \
       MODEL_CHECK_EXTRACTION=$RUN/signoff/cloister_srp/parasitics \
       HANDOFF_DIR=$RUN/handoff MODEL_CHECK_OUT=build/handoff2/model_check
   make handoff-readback HANDOFF_DIR=$RUN/handoff HANDOFF_READBACK_OUT=build/handoff2/readback
   python3 scripts/ir_split.py $RUN/signoff/cloister_srp

Both targets default to ``build/handoff`` and to the database and extraction
that ``make handoff`` reads, so on the next run they need no arguments. The
model check ran at two threads, one session at a time, and took under six
minutes for the three corners; the readback takes a second.

How the check works
-------------------

For each corner ``scripts/model_check.tcl`` runs twice. The block session
reads the database, the kit's Liberty of the corner and sign-off's SPEF of
that corner, sets the block's 5% derates and 10% on the SRAMs, and measures
the mean clock arrival with sign-off's SDC helper. The model session reads
the technology LEF, the hand-off LEF and the late and early models, and links
an empty top (``model_top``) that takes every pin of the block to a port. Both
then get the same context from ``signoff/cloister_srp.limits.toml``: clocks at
the ports, 27 and 8 ps of uncertainty, ``BUFx2_ASAP7_75t_R`` on every input,
the locked load on every output, and every budget counted from the block's
mean arrival. For every port the worst setup and hold (inputs) or late and
early slack (outputs) is compared, model minus block, so a positive difference
means that the model is optimistic.

The check is now a pass or fail. It fails on a missing database, extraction,
LEF, model or block table, on a pin in one view only, on a port timed in one
view only, where the model passes a check that the block fails, and where the
model is optimistic by more than 30 ps (``MODEL_CHECK_TOLERANCE``).

Results
-------

The block sessions found the mean arrivals that sign-off's clocks group
reports for this run::

   model_check: block at SS, mean arrival 328.2683428450464 ps (clk), 338.678858388519 ps (clk_csr)
   model_check: block at TT, mean arrival 256.08488334388545 ps (clk), 253.90200097538633 ps (clk_csr)
   model_check: block at FF, mean arrival 219.88055601911697 ps (clk), 205.4938001370751 ps (clk_csr)

Every corner passed. The SS lines as the check prints them::

   model_check: SS input_setup  290 ports, most optimistic    +5.06 ps at snap_tdata[49] (block 183.03, model 188.09, block path g_snap[0].u_sram.wd_in[49]$_DFF_P_/D)
   model_check: SS input_setup  290 ports, most pessimistic  -16.98 ps at cand_tlast (block 123.38, model 106.40, block path u_cand_ingress.in_packet$_SDFFE_PN0P_/D)
   model_check: SS input_hold   290 ports, most optimistic   +27.63 ps at cand_tlast (block 141.22, model 168.85, block path u_cand_ingress.beat_last$_DFF_P_/D)
   model_check: SS input_hold   290 ports, most pessimistic   +0.72 ps at rst_csr_n (block 86.36, model 87.08, block path csr_rst_n$_DFF_P_/D)
   model_check: SS output_late   75 ports, most optimistic    +0.73 ps at scan_out[14] (block 293.39, model 294.12, block path g_lane[2].u_lane.stage4_stream[8]$_DFF_P_/QN)
   model_check: SS output_late   75 ports, most pessimistic   +0.15 ps at csr_awready (block 747.19, model 747.34, block path csr_awready$_SDFF_PN0_/QN)
   model_check: SS output_early  75 ports, most optimistic    +5.01 ps at snap_tready (block 197.45, model 202.46, block path snap_tready$_SDFF_PN0_/QN)
   model_check: SS output_early  75 ports, most pessimistic   +0.58 ps at csr_rdata[24] (block 114.73, model 115.31, block path u_regfile.read_data[24]$_DFF_P_/QN)
   model_check: PASS SS, model within 30.0 ps of the block on every optimistic difference

.. list-table:: Largest differences, model minus block, in ps, with the block path's other end
   :header-rows: 1

   * - corner
     - check
     - most optimistic
     - most pessimistic
   * - SS
     - input setup (290 ports)
     - +5.06 ``snap_tdata[49]`` to ``g_snap[0].u_sram.wd_in[49]``
     - -16.98 ``cand_tlast`` to ``u_cand_ingress.in_packet``
   * - SS
     - input hold
     - +27.63 ``cand_tlast`` to ``u_cand_ingress.beat_last``
     - +0.72 ``rst_csr_n`` to ``csr_rst_n``
   * - SS
     - clock-to-output, late (75 ports)
     - +0.73 ``scan_out[14]`` from ``g_lane[2].u_lane.stage4_stream[8]``
     - +0.15 ``csr_awready`` from its own flop
   * - SS
     - clock-to-output, early
     - +5.01 ``snap_tready`` from its own flop
     - +0.58 ``csr_rdata[24]`` from ``u_regfile.read_data[24]``
   * - TT
     - input setup
     - +3.30 ``snap_tdata[49]`` to ``g_snap[0].u_sram.wd_in[49]``
     - -14.53 ``cand_tlast`` to ``u_cand_ingress.in_packet``
   * - TT
     - input hold
     - +21.66 ``cand_tlast`` to ``u_cand_ingress.beat_last``
     - +0.44 ``rst_csr_n`` to ``csr_rst_n``
   * - TT
     - clock-to-output, late
     - +0.22 ``scan_out[14]`` from ``g_lane[2].u_lane.stage4_stream[8]``
     - -0.17 ``cand_tready`` from its own flop
   * - TT
     - clock-to-output, early
     - +3.36 ``snap_tready`` from its own flop
     - +0.40 ``csr_bvalid`` from its own flop
   * - FF
     - input setup
     - +2.35 ``cand_tdata[126]`` to ``cand_write_data[126]``
     - -11.70 ``cand_tlast`` to ``u_cand_ingress.in_packet``
   * - FF
     - input hold
     - +15.65 ``snap_tvalid`` to ``snap_tready``
     - +0.26 ``cand_tdata[114]`` to ``cand_write_data[114]``
   * - FF
     - clock-to-output, late
     - +0.07 ``csr_bvalid`` from its own flop
     - -0.10 ``res_data[3]`` from its own flop
   * - FF
     - clock-to-output, early
     - +2.37 ``scan_out[6]`` from ``u_collect.store_value[0][7]``
     - +0.29 ``csr_bvalid`` from its own flop

No port path of the comparison starts or ends at an SRAM pin (none of the
block tables names an ``u_macro`` pin), so no figure in the table rests on
the typical-only SRAM Liberty. The figures that do are the SRAMs' share of
the models' leakage (1,160.1 uW of 1,866.2 uW at SS and 1,220.6 uW at FF)
and the insertion arc, whose latest ``clk`` sink is an SRAM clock pin. Both
are estimates at SS and FF.

The stream control inputs
-------------------------

Every output is within 5.0 ps of the block at every corner, and every input
within 5.1 ps, except seven stream control pins: ``snap_tvalid``,
``snap_tdest[2:0]``, ``cand_tvalid``, ``cand_tlast`` and ``cand_tdest[0]``.
Their model is optimistic in hold by 11.0 to 27.6 ps and pessimistic in setup
by up to 17.0 ps. Each reaches its input buffer over a long net (from
20.9 fF for ``cand_tdest[0]`` to 27.9 fF for ``cand_tlast`` in the SPEF,
against 0.8 fF for ``snap_tdata[49]`` and 2.1 fF for ``snap_tlast``). At SS
the block's hold path reads::

   28.22  173.91   87.94  416.21 v cand_tlast (in)
          221.71    0.00  416.21 v input197/A (BUFx2_ASAP7_75t_R)
    1.81   25.16   70.50  486.71 v input197/Y (BUFx2_ASAP7_75t_R)

and the model's::

   28.36  145.80   72.66  400.93 v cand_tlast (in)
          145.80    0.00  400.93 v block/cand_tlast (cloister_srp)
                 202.18  232.08   library hold time

The model lumps the net on the pin, so its driver sees a slew of 145.8 ps
where the buffer in the block sees 221.7 ps, and the single-valued hold check
was taken at the slew of the pin. Each of the seven keeps at least three
times its error as hold slack in the block at every corner (the closest is
``snap_tvalid`` at FF, 49.2 ps against 15.7 ps), so the models can be
used as they are. A buffer at each of these pins would remove the error.

Against the first run's models
------------------------------

.. list-table:: Largest differences, most optimistic / most pessimistic, ps
   :header-rows: 1

   * - corner
     - check
     - first run (749cd10), `record <2026-12-23-handoff-1.rst>`__
     - clean run (7e38df9)
   * - SS
     - input setup
     - +4.9 / -26.5 (``csr_awaddr[2]``)
     - +5.1 / -17.0 (``cand_tlast``)
   * - SS
     - input hold
     - +27.6 (``csr_awaddr[2]``) / +0.7
     - +27.6 (``cand_tlast``) / +0.7
   * - SS
     - clock-to-output, late
     - +8.7 (``trig_ready``) / +0.1
     - +0.7 / +0.2
   * - SS
     - clock-to-output, early
     - +16.1 (``trig_ready``) / +0.4
     - +5.0 / +0.6
   * - FF
     - input hold
     - +16.7 (``csr_wdata[20]``) / +0.3
     - +15.7 (``snap_tvalid``) / +0.3
   * - FF
     - clock-to-output, early
     - +4.4 / +0.1
     - +2.4 / +0.3

The ``trig_ready`` outlier is gone, since both resets are now registered at
their ports and no combinational arc runs from ``rst_n`` to an output. The
AXI4-Lite inputs, which were off by up to 27.6 ps, are within 3.9 ps. The
largest error is the same size as before but sits on the stream control pins.

The check failing
-----------------

With an empty folder for the extraction every block session stopped::

   model_check: FAIL build/handoff2/no_extraction/SS.spef does not exist
   model-check: SS block session FAILED
   ...
   make: *** [Makefile:170: model-check] Error 1

With the TT models renamed to SS and read as the SS views, against the SS
block tables of the run above, the model session failed on 207 differences::

   sed 's/^library (cloister_srp_TT)/library (cloister_srp_SS)/' $RUN/handoff/cloister_srp_TT.lib \
       > build/handoff2/bad_views/cloister_srp_SS.lib            # and the same for the early model
   MODEL_CHECK_SIDE=model MODEL_CHECK_CORNER=SS HANDOFF_DIR=build/handoff2/bad_views \
       MODEL_CHECK_OUT=build/handoff2/bad_model FLOW_HOME=/opt/orfs/flow \
       openroad -no_splash -no_init -threads 2 -exit scripts/model_check.tcl

It printed::

   model_check: SS input_setup  290 ports, most optimistic  +163.91 ps at csr_araddr[5] (block 172.66, model 336.57, block path u_regfile.read_data[7]$_DFF_P_/D)
   model_check: SS output_late   75 ports, most optimistic  +173.05 ps at csr_rdata[30] (block 673.02, model 846.07, block path u_regfile.read_masked$_DFF_P_/QN)
   model_check: FAIL SS 207 differences over the tolerance of 30.0 ps or unmatched

LEF and Liberty read back
-------------------------

``flow/handoff_readback.tcl`` reads the technology LEF, the R, L and SL cell
LEFs, both SRAM LEFs and the hand-off LEF, then the late and early model of
every corner into one session with three corners, writes an empty top
(``readback_top``) that instantiates ``cloister_srp`` as ``block`` with every
signal pin on a port of the same name, and links it. It then lists the
instance's pins and times one path a corner with the clocks propagated::

   handoff_readback: LEF cloister_srp, class BLOCK, 219.333 x 138.583 um, symmetry X Y
   handoff_readback: LEF signal pins 406, supplies VDD (34 shapes), VSS (35 shapes) on M9
   handoff_readback: Liberty cloister_srp_SS, 421 pins, area 30395.8 um2
   ...
   handoff_readback: Liberty cloister_srp_FF_early, 421 pins, area 30395.8 um2
   handoff_readback: linked readback_top, instance block of cloister_srp, 406 signal pins connected
   handoff_readback: SS max worst slack 274.85 ps from block/scan_out[9] to scan_out[9]
   handoff_readback: SS min worst slack -253.57 ps from cand_tvalid to block/cand_tvalid
   ...
   handoff_readback: PASS the LEF and the Liberty of SS, TT and FF load and link without error

The 421 Liberty pins are the 406 signal pins and the 15 bus names. The only
warning was STA-1062 for ``clk_csr`` generated at its own port. The readback
ports have zero delay, so the negative hold slack only shows that the inputs
would have to arrive after the block's mean arrival; the budgets are in the
model check. With ``csr_rready`` taken out of a copy of the LEF, and with an
empty views folder, the readback stopped::

   handoff_readback: FAIL cloister_srp_SS: pins in one view only: csr_rready (Liberty only)
   handoff_readback: FAIL build/handoff2/empty_views/cloister_srp.lef does not exist

Two things came up on the way. The first session timed the ports with ideal
clocks, and OpenSTA then took the model's nominal insertion off each check
(``-261.83 macro clock tree delay`` for ``clk`` at SS), so the models must be
timed with propagated clocks, which the integration notes now say. That
session also crashed in a report, because ``report_checks`` frees the path
ends of an earlier ``find_timing_paths``, so the script reads them first.
This is a run, not a test in CI.

IR drop split
-------------

``scripts/ir_split.py`` on the clean run's sign-off folder gave the VDD split
that the integration notes quote::

   VDD: worst drop 14.1 mV (2.24% of 0.630 V) at clkbuf_1_1__f__46566_ (118.88, 71.01); sign-off's log: 14.1 mV, 2.24%
     rebuilt path drop 11.6 mV; worst 1% of cells agree within 26.8% of the worst drop
     M8                                                 5.12 mV  44.3%  M8 5.12
     M1 and M2 rails with V1                            2.75 mV  23.8%  M1 2.09 M2 0.63 V1 0.03
   ir_split: FAIL: VSS: the rebuilt resistances miss sign-off's cell drops by 30.9% of the worst drop (at most 30%), so the split is not trusted

The script exits with 1 because of VSS, so the VSS split is not given
anywhere.

Not run
-------

``make handoff`` itself was not run again, and the views were not read by
any tool but OpenROAD. There is no model of ``shift``, so scan timing was not
compared. The models were compared only with the locked driver; a slower chip
driver on the stream control pins would widen their error. The three
instances have not been timed together, and the window between ``clk`` and
``clk_csr`` is not in the models.
