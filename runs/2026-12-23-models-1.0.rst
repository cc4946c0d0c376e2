Conservative timing models for release 1.0
==========================================

The Liberty models of the 1.0 hand-off were optimistic in input hold by up
to 17.9 ps (``cand_tdest[1]`` at SS) and yet passed ``make model-check``,
whose tolerance was 30 ps. An optimistic model hides hold misses from the
chip's timing of all three instances, so we changed the hand-off to write
models that are never optimistic against the block, and lowered the check's
tolerance to 5 ps. This record compares the 1.0 models as the committed
writer wrote them with the models of the new writer, on the same database.

Both sets come from the clean ``make signoff`` of the release commit 1735607.
Its final database and sign-off's extraction are kept read-only in its build
folder (``$RUN`` below), and that run wrote its own hand-off with the
committed writer into ``$RUN/handoff``. We copied that folder to
``build/h_models/handoff_1_0`` for the models before, and wrote the new ones
from the same database and SPEF into ``build/h_models/handoff_new``. Nothing
was rebuilt or re-extracted. Every session ran at three threads.

.. code-block:: text

   DB=$RUN/flow/results/asap7/cloister_srp/base/6_final.odb
   PAR=$RUN/signoff/cloister_srp/parasitics
   cp -a $RUN/handoff build/h_models/handoff_1_0
   make model-check HANDOFF_DIR=build/h_models/handoff_1_0 MODEL_CHECK_DATABASE=$DB \
       MODEL_CHECK_EXTRACTION=$PAR MODEL_CHECK_OUT=build/h_models/check_1_0 MODEL_CHECK_THREADS=3
   make handoff HANDOFF_DIR=build/h_models/handoff_new HANDOFF_DATABASE=$DB HANDOFF_EXTRACTION=$PAR NUM_CORES=3
   make model-check HANDOFF_DIR=build/h_models/handoff_new MODEL_CHECK_DATABASE=$DB \
       MODEL_CHECK_EXTRACTION=$PAR MODEL_CHECK_OUT=build/h_models/check_new MODEL_CHECK_THREADS=3
   make handoff-readback HANDOFF_DIR=build/h_models/handoff_new HANDOFF_READBACK_OUT=build/h_models/readback_new

``make handoff`` ran with the two margin sessions a corner that this change
adds to its recipe. Both ``make model-check`` runs used the new
``scripts/model_check.tcl``.

Cause
-----

The models hold a single-valued check at each input and lump the net on the
pin. Where the locked driver (``BUFx2_ASAP7_75t_R``) sees a long net, as on
the nine stream control inputs with 12 to 18 fF, it drives the lumped pin of
the model with a different delay and slew than it drives the routed net of
the block, so the model's hold check comes out optimistic and its setup check
pessimistic. The clock ports see the same effect in a smaller way, which
shifts every check of a corner by up to 5 ps (the +5.0 ps on ``cand_tdata``
setup and ``cand_tready`` early clock-to-output at SS). Neither error can be
written into a scalar check measured from the pin.

Fix
---

``make handoff`` now times each corner twice more. ``flow/handoff.tcl``
writes the models into ``logs/unmargined_CORNER.lib`` as before, then
``flow/handoff_margins.tcl`` times the routed block and those models in the
model check's context (locked drivers and loads, budgets counted from the
block's mean arrival, shared in ``scripts/model_context.tcl``). Wherever the
model's slack exceeds the block's, the difference rounded up to 0.01 ps, plus
0.01 ps, is added to every arc of that port and check: the setup or hold
constraints of an input, and the clock-to-output tables of an output (later
in the late model, earlier in the early one). A shift of every arc moves the
port's slack by exactly that amount, so each model comes out at or just below
the block's slack. The margins of each port are listed in
``logs/margins_CORNER.tsv``. A margin over 50 ps stops the hand-off, since it
means a model of another corner or database rather than a modelling error.

The models before margins are the 1.0 models. At SS and FF they are
identical to ``$RUN/handoff``, byte for byte, and at TT only the order of the
two clocks' groups on ``scan_en`` differs.

.. list-table:: Margins written by ``make handoff`` into ``build/h_models/handoff_new`` (ports with a margin, largest margin)
   :header-rows: 1

   * - corner
     - input setup
     - input hold
     - clock-to-output, late
     - clock-to-output, early
   * - SS
     - 269, 4.98 ps ``cand_tdata[124]``
     - 290, 17.89 ps ``cand_tdest[1]``
     - 75, 0.76 ps ``cand_tready``
     - 75, 5.03 ps ``cand_tready``
   * - TT
     - 263, 3.20 ps ``cand_tdata[124]``
     - 290, 13.91 ps ``cand_tdest[1]``
     - 75, 0.29 ps ``res_valid``
     - 75, 3.29 ps ``cand_tready``
   * - FF
     - 261, 2.28 ps ``rst_n``
     - 290, 10.08 ps ``cand_tdest[1]``
     - 74, 0.15 ps ``cand_tready``
     - 75, 2.26 ps ``res_data[15]``

The margin sessions took 1.2 to 1.6 minutes a corner, and the whole hand-off
21 minutes at three threads.

The check
---------

``scripts/model_check.tcl`` now fails where the model is optimistic by more
than 5 ps in any of the four checks at any corner, and ``MODEL_CHECK_TOLERANCE``
can only lower that figure. As before it fails on a missing database, SPEF,
LEF, model or mean arrival, on a pin in one view only, on a port timed in one
view only, and where the model passes a check that the block fails. It now
also fails on a port in the model's table that the block's table lacks, and
on a table line it cannot parse or a table without one of the four checks.
The tables are written to 0.001 ps, where they were written to 0.01 ps, so a
few of the figures before differ by 0.01 ps from those that the run's own
model check printed with the old script, and a tie can name another port.

On the 1.0 models the check failed at every corner (``build/h_models/check_1_0``).
The SS session printed::

   model_check: SS input_hold cand_tlast model optimistic by 15.76 ps
   model_check: SS input_hold cand_tvalid model optimistic by 7.24 ps
   model_check: SS input_hold snap_tlast model optimistic by 11.41 ps
   model_check: SS input_hold snap_tvalid model optimistic by 8.91 ps
   model_check: SS input_hold cand_tdest[1] model optimistic by 17.88 ps
   model_check: SS input_hold cand_tdest[0] model optimistic by 11.63 ps
   model_check: SS input_hold csr_wdata[15] model optimistic by 5.74 ps
   model_check: SS input_hold csr_wdata[3] model optimistic by 7.39 ps
   model_check: SS input_hold csr_wdata[1] model optimistic by 6.09 ps
   model_check: SS input_hold csr_wdata[0] model optimistic by 6.53 ps
   model_check: SS input_hold snap_tdest[2] model optimistic by 15.75 ps
   model_check: SS input_hold snap_tdest[1] model optimistic by 15.64 ps
   model_check: SS input_hold snap_tdest[0] model optimistic by 14.48 ps
   model_check: SS output_early cand_tready model optimistic by 5.01 ps
   model_check: FAIL SS 14 differences over the tolerance of 5.0 ps or unmatched
   model-check: SS model session FAILED
   ...
   model_check: FAIL TT 13 differences over the tolerance of 5.0 ps or unmatched
   ...
   model_check: FAIL FF 10 differences over the tolerance of 5.0 ps or unmatched

and ``make`` stopped with an error.

On the new models it passed at every corner (``build/h_models/check_new``)::

   model_check: SS input_hold   290 ports, most optimistic    -0.01 ps at cand_tdest[1] (block 128.63, model 128.62, block path u_cand_ingress.beat_dest[2]$_DFF_P_/D)
   model_check: PASS SS, model within 5.0 ps of the block on every optimistic difference
   model_check: PASS TT, model within 5.0 ps of the block on every optimistic difference
   model_check: PASS FF, model within 5.0 ps of the block on every optimistic difference

The block sessions of both runs found the mean arrivals of the release
records (270.19, 209.94 and 179.63 ps for ``clk`` at SS, TT and FF).

Before and after
----------------

.. list-table:: Largest differences, model slack minus block slack, ps (positive means optimistic)
   :header-rows: 1

   * - corner
     - check
     - 1.0 models, most optimistic
     - 1.0 models, most pessimistic
     - new models, most optimistic
     - new models, most pessimistic
   * - SS
     - input setup
     - +4.97 ``cand_tdata[45]``
     - -9.48 ``cand_tdest[1]``
     - -0.01 ``cand_tdata[74]``
     - -9.48 ``cand_tdest[1]``
   * - SS
     - input hold
     - +17.88 ``cand_tdest[1]``
     - +0.76 ``csr_araddr[4]``
     - -0.01 ``cand_tdest[1]``
     - -0.02 ``cand_tdata[102]``
   * - SS
     - clock-to-output, late
     - +0.75 ``scan_out[5]``
     - +0.13 ``csr_rdata[29]``
     - -0.01 ``csr_rdata[14]``
     - -0.02 ``csr_rdata[28]``
   * - SS
     - clock-to-output, early
     - +5.01 ``cand_tready``
     - +0.61 ``csr_rdata[21]``
     - -0.01 ``csr_rdata[21]``
     - -0.02 ``csr_rdata[15]``
   * - TT
     - input setup
     - +3.19 ``cand_tdata[80]``
     - -8.96 ``cand_tdest[1]``
     - -0.01 ``cand_tdata[59]``
     - -8.96 ``cand_tdest[1]``
   * - TT
     - input hold
     - +13.89 ``cand_tdest[1]``
     - +0.45 ``csr_wdata[20]``
     - -0.01 ``snap_tdata[54]``
     - -0.02 ``cand_tdata[85]``
   * - TT
     - clock-to-output, late
     - +0.28 ``res_data[0]``
     - +0.06 ``csr_rdata[23]``
     - -0.01 ``res_data[16]``
     - -0.02 ``csr_wready``
   * - TT
     - clock-to-output, early
     - +3.27 ``cand_tready``
     - +0.44 ``csr_rdata[1]``
     - -0.01 ``csr_rvalid``
     - -0.02 ``res_data[13]``
   * - FF
     - input setup
     - +2.27 ``cand_tdata[80]``
     - -6.65 ``cand_tdest[1]``
     - -0.01 ``cand_tdata[114]``
     - -6.65 ``cand_tdest[1]``
   * - FF
     - input hold
     - +10.06 ``cand_tdest[1]``
     - +0.32 ``csr_wdata[20]``
     - -0.01 ``cand_tdata[123]``
     - -0.02 ``cand_tdata[127]``
   * - FF
     - clock-to-output, late
     - +0.14 ``scan_out[9]``
     - -0.10 ``scan_out[4]``
     - -0.01 ``csr_rdata[28]``
     - -0.10 ``scan_out[4]``
   * - FF
     - clock-to-output, early
     - +2.24 ``res_data[15]``
     - +0.31 ``csr_rdata[1]``
     - -0.01 ``scan_out[3]``
     - -0.02 ``scan_out[10]``

No port of the new models is optimistic in any check at any corner, and the
ports that got a margin now sit 0.01 to 0.02 ps below the block. The pessimistic setup of the stream control inputs (-9.48 ps at
``cand_tdest[1]`` at SS) is left as it was, because it errs on the safe side.
The 38 ports that drive or read nothing still have no timing in either view.

``make handoff-readback`` passed on both sets (``build/h_models/readback_1_0``
and ``readback_new``). The worst hold at zero delay moved by the margin of
``snap_tlast``, from -202.01 to -213.43 ps at SS::

   handoff_readback: SS min worst slack -213.43 ps from snap_tlast to block/snap_tlast
   handoff_readback: PASS the LEF and the Liberty of SS, TT and FF load and link without error

The margin step seen failing
----------------------------

With the TT models before margins renamed to SS and given to the SS model
session of ``flow/handoff_margins.tcl`` (folder ``build/h_models/bad_margins``),
it stopped without writing a model::

   handoff: FAIL SS input_setup csr_awvalid needs a margin of 103.51 ps

With the line of ``cand_tdest[1]`` hold taken out of a copy of the SS block
table (folder ``build/h_models/check_missing``), the model check failed::

   model_check: SS input_hold cand_tdest[1] missing from the block's table
   model_check: FAIL SS 1 differences over the tolerance of 5.0 ps or unmatched

Not checked
-----------

The margins are measured with the locked driver and load only. A weaker
driver on a stream control input makes the lumped pin error larger again, and
a different clock driver moves the common part, so the models are
conservative for the locked port limits, not for any chip context. Each
output's margin is measured at its locked load (5 or 10 fF) and added to the
whole table. The margin step and the model check share the context in
``scripts/model_context.tcl``, so the check confirms the margins in the
written files but would not find a fault in that shared context. The new
writer has not yet run on the release 1.1 database, whose ``res_data[21:18]``
gain arcs. No chip tool but OpenROAD has read the new models.
