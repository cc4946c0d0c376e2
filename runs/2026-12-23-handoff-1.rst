Hand-off views and their timing models
======================================

We wrote the hand-off views with ``make handoff`` from the database of the
first full sign-off run (flow commit 749cd10), kept read-only in the release
copy of its build folder, and compared each timing model with the routed block
at SS, TT and FF. Every figure below comes from that database. Its RTL still
drives ``trig_ready`` from ``rst_n`` within the cycle, and its clock tree and
grid are being rebuilt, so the figures show how closely the models follow the
block, not the values of the release. Every figure on an SRAM path rests on
the typical-only SRAM Liberty (with its 10% derate) and is an estimate at SS
and FF.

.. code-block:: text

   make handoff NUM_CORES=2 HANDOFF_DIR=build/handoff-dev/out \
       HANDOFF_DATABASE=$RELEASE/build/flow/results/asap7/cloister_srp/base/6_final.odb \
       HANDOFF_EXTRACTION=$RELEASE/build/signoff/cloister_srp/parasitics

   # at each corner, the block first, since the model session reads its mean arrival
   MODEL_CHECK_SIDE=block MODEL_CHECK_CORNER=SS MODEL_CHECK_DATABASE=$RELEASE/.../6_final.odb \
       HANDOFF_DIR=build/handoff-dev/out MODEL_CHECK_OUT=build/handoff-dev/check \
       openroad -no_splash -no_init -threads 2 -exit scripts/model_check.tcl
   MODEL_CHECK_SIDE=model MODEL_CHECK_CORNER=SS ... openroad ... scripts/model_check.tcl

``make handoff`` took 24 minutes at two threads, most of it in the three
model sessions.

What the writers gave
---------------------

OpenROAD's ``write_abstract_lef -bloat_occupied_layers`` gives every signal
pin as placed and VDD and VSS as the ten M9 straps of each rail. Its
obstructions start at the lowest shape, not at the die edge, and cover the
implant layers too::

    LAYER LVTN ;
     RECT  0 0.211 219.333 138.583 ;

It writes no symmetry. ``flow/handoff_views.tcl`` now obstructs M1 to M9 over
the whole outline and no other layer, and adds ``SYMMETRY X Y``, since the
block may be mirrored or turned by 180 degrees but never by 90.

``write_timing_model`` had seven faults, each of which we saw in its output
or in a comparison with the block:

#. It lists VDD and VSS as signal inputs (``pin("VSS") { direction : input;
   capacitance : 0.0000; }``), so a chip tool would see two unconstrained
   inputs that the LEF calls supplies. They are now ``pg_pin`` entries with a
   ``voltage_map`` at the corner's voltage.
#. Its area is the standard cells' (17,101.5 um2 in the views of the first
   run), and it writes no leakage. The models now give the outline,
   30,395.8 um2, and the leakage of the corner.
#. It counts an input's driving cell into every arc from that input, the
   clock ports' too. The views of the first run read the SDC with its
   ``set_driving_cell`` and only then set a 10 ps input transition, which does
   not remove the cell. The models are now written from a copy of
   ``func.sdc`` without ``set_driving_cell``.
#. Without a driver every port has a sharp edge, while the locked driver gives
   45 ps at ``clk`` and 77 ps at ``csr_araddr[4]`` at SS. Since the checks
   are single values, ``flow/handoff_slews.tcl`` now measures each input's
   slew under the locked driver, and the model session sets it.
#. Its checks and tables leave out the derates. For ``cand_tdata[49]`` rising
   at SS the timer's path has 83.5 ps of data, 281.8 ps of clock and 35.2 ps
   of setup, a check of -163.0 ps with the 5% derates. The writer gave
   -181.8 ps, which is 83.5/1.05 - 281.8/0.95 + 35.2, the nominal value.
#. It gives one clock-to-output table an arc, the late one, so a hold
   analysis takes the latest arrival as the earliest. With the first run's
   views every output's hold slack read 40 to 91 ps higher than the block's
   at SS (table below).
#. It gives an output pin the capacitance of the block's own wire behind it
   (14.07 fF at ``csr_rdata[2]``), while the tables hold that wire already,
   so a chip tool counts it twice. The model's clock-to-output at
   ``csr_rdata[2]`` was 51.1 ps longer than the block's at SS.

``flow/handoff.tcl`` keeps the writer's pins and tables and replaces every
check and every clock-to-output table with the timer's own figure at the same
slews and loads, with the derates in. The late model (``cloister_srp_SS.lib``)
takes the latest arrivals and the early model (``cloister_srp_SS_early.lib``)
the earliest, and output pins get no capacitance. The insertion arcs
(``min_clock_tree_path``, ``max_clock_tree_path``) stay as the writer gives
them, nominal.

One fault of OpenSTA mattered too. A port load set after the first timing
update is timed without the net's wire until the SPEF is read again. With
10 fF on ``cand_tready`` at SS the early arrival read 644.8 ps, and 663.4 ps
once the SPEF had been read again. The model session and the block side of
the check read the parasitics again after each change of load or slew.

How the models were checked
---------------------------

``scripts/model_check.tcl`` times the routed block (database, the corner's
Liberty and the handed-off SPEF) and, in a separate session, an empty top
that instantiates the block from the handed-off LEF and the pair of models,
read with ``read_liberty -max`` and ``-min``. Both get the same context from
the locked port limits in ``signoff/cloister_srp.limits.toml``: the clocks at
the ports, 27 ps and 8 ps of uncertainty, ``BUFx2_ASAP7_75t_R`` on every
input, the stated load on every output, and each budget counted from the
block's mean arrival M at that corner (input delay budget + M, output delay
budget - M), ``scan_en`` held at 0. The block session also sets the block's
own 5% derates and the 10% on the SRAMs, which the models contain. For every
port it takes the worst setup and hold slack, and for every output the worst
late and early slack, and the model session prints the largest difference
each way (model minus block, so a positive difference means that the model is
optimistic).

Results
-------

.. list-table:: Largest differences, model minus block, in ps (final models)
   :header-rows: 1

   * - corner
     - check
     - most optimistic
     - most pessimistic
   * - SS
     - input setup (290 ports)
     - +4.9 ``snap_tdata[0]``
     - -26.5 ``csr_awaddr[2]``
   * - SS
     - input hold
     - +27.6 ``csr_awaddr[2]``
     - +0.7 ``scan_in[7]``
   * - SS
     - clock-to-output, late (75 ports)
     - +8.7 ``trig_ready``
     - +0.1 ``csr_arready``
   * - SS
     - clock-to-output, early
     - +16.1 ``trig_ready``
     - +0.4 ``scan_out[7]``
   * - TT
     - input setup
     - +5.5 ``rst_n``
     - -19.2 ``csr_awaddr[2]``
   * - TT
     - input hold
     - +21.1 ``csr_wstrb[3]``
     - +0.5 ``scan_in[7]``
   * - TT
     - clock-to-output, late
     - +5.5 ``trig_ready``
     - +0.0 ``csr_arready``
   * - TT
     - clock-to-output, early
     - +8.2 ``trig_ready``
     - +0.2 ``scan_out[7]``
   * - FF
     - input setup
     - +3.9 ``rst_n``
     - -14.5 ``csr_wdata[20]``
   * - FF
     - input hold
     - +16.7 ``csr_wdata[20]``
     - +0.3 ``scan_in[7]``
   * - FF
     - clock-to-output, late
     - +3.9 ``trig_ready``
     - +0.0 ``csr_rdata[1]``
   * - FF
     - clock-to-output, early
     - +4.4 ``trig_ready``
     - +0.1 ``scan_out[7]``

The block paths behind the largest differences at SS, as the check prints
them::

   SS input_setup  most pessimistic  -26.45 ps at csr_awaddr[2] (block 278.89, model 252.44, block path limit[24]$_SDFFE_PN1P_/D)
   SS input_hold   most optimistic   +27.64 ps at csr_awaddr[2] (block 239.30, model 266.94, block path limit[20]$_SDFFE_PN1P_/D)
   SS output_late  most optimistic    +8.68 ps at trig_ready (block 23.94, model 32.62, block path rst_n)
   SS output_early most optimistic   +16.10 ps at trig_ready (block 147.35, model 163.45, block path rst_n)

Every output driven by a register is within 4.8 ps of the block at SS
(``cand_tready``, early), 3.0 ps at TT and 2.2 ps at FF. The two kinds of
port that stand out have causes of their own.

* ``trig_ready`` and ``rst_n``: the path from ``rst_n`` to ``trig_ready``
  passes no register in this database, and the writer's combinational arc
  stays nominal (``flow/handoff.tcl`` recharacterizes only register arcs). The
  RTL since registers both resets at their ports, so the final database has
  no such arc.
* The AXI4-Lite inputs: ``csr_awaddr[2]`` reaches its input buffer over a
  long net of 19.8 fF. The locked driver takes 65.4 ps into that RC net in the
  block, and 52.3 ps into the same capacitance lumped on the model's pin, and
  the slew at the buffer differs with it. A single-valued check cannot follow
  that, so the model is off by up to 27.6 ps at SS both ways. The clean cure
  is in the layout: an input buffer at each pin.

Grouped by clock, the ``clk`` ports differ by at most 4.9 ps in setup and
3.4 ps in hold at SS (2.2 ps and 1.9 ps at FF). The smallest input hold slack
of the block in this context is 22.1 ps (``cand_tdata[109]`` at FF), a
``clk`` port. The AXI4-Lite inputs keep more hold slack than their model's
largest error at every corner: at FF the smallest is 32.9 ps
(``csr_arvalid``), against an error of at most 16.7 ps.

In this context ``snap_tready`` has -0.75 ps of output setup slack at SS in
the block. The context counts from the mean of early and late arrival rather
than from sign-off's reference register, so this is not a sign-off figure.

Before the fixes
----------------

The views that the first run's ``make handoff`` wrote, as the release copy
holds them, were compared with the same block figures. Their supply pins were
changed to ``pg_pin`` entries in a copy so that they would load, and each
file served as its own early model, since it has only one table an arc.

.. list-table:: Largest differences, model minus block, in ps: most optimistic / most pessimistic
   :header-rows: 1

   * - corner
     - check
     - views of the first run
     - these models
   * - SS
     - input setup
     - +57.4 / -56.8
     - +4.9 / -26.5
   * - SS
     - input hold
     - +95.6 / +3.7
     - +27.6 / +0.7
   * - SS
     - clock-to-output, late
     - +32.6 / -46.5
     - +8.7 / +0.1
   * - SS
     - clock-to-output, early
     - +90.7 / +40.3
     - +16.1 / +0.4
   * - TT
     - input setup
     - +41.8 / -32.5
     - +5.5 / -19.2
   * - TT
     - input hold
     - +69.5 / +4.2
     - +21.1 / +0.5
   * - TT
     - clock-to-output, late
     - +26.1 / -29.0
     - +5.5 / +0.0
   * - TT
     - clock-to-output, early
     - +64.8 / +28.2
     - +8.2 / +0.2
   * - FF
     - input setup
     - +32.6 / -19.5
     - +3.9 / -14.5
   * - FF
     - input hold
     - +51.2 / +4.5
     - +16.7 / +0.3
   * - FF
     - clock-to-output, late
     - +22.5 / -19.5
     - +3.9 / +0.0
   * - FF
     - clock-to-output, early
     - +50.2 / +20.7
     - +4.4 / +0.1

The old views' early clock-to-output was optimistic at every output (40.3 ps
at the least at SS), which is the single table of fault 6, and their checks
were off both ways on the AXI4-Lite ports, which is faults 3 to 5 on the long
port nets. Their area read 17,101.5 um2.

LEF and Liberty read back
-------------------------

The model sessions read the technology LEF, the block's LEF and both models
into OpenROAD, with an empty top (``model_top``) that instantiates
``cloister_srp`` and takes every pin to a port of its own, and link it. At each
corner the session loaded without error::

   [INFO ODB-0227] LEF file: build/handoff-dev/out/cloister_srp.lef, created 1 library cells
   model_check: SS LEF and Liberty loaded, 406 signal pins, area 30395.824219 um2

The only warnings were ORD-2056, for the driver's library, which has no LEF
in the session, and STA-1062, as in every session with ``clk_csr`` generated
at its own port. The session fails when a pin is in one view only. With
``csr_rready`` taken out of a copy of the LEF it stopped with::

   model_check: FAIL pins in one view only: csr_rready (Liberty only)

This is a run, not a test in CI.

Other views
-----------

* Pins as placed: 203 on M4 on the west edge, 170 on M5 on the north edge and
  33 on M4 on the east edge, none on the south edge. Each is 0.024 x 0.084 um,
  and the closest stand 0.096 um apart.
* ``cloister_srp.v`` leaves out fill, taps and decaps, and
  ``cloister_srp_pg.v`` keeps the 46,066 decaps with their supplies and leaves
  out fill and taps.
* The SDC of each mode resolves the port budgets to a reference register at
  SS (``g_lane[3].u_lane.stage4_stream[62]$_DFF_P_/CLK`` for ``clk`` in
  ``func``). The mean arrival at SS was 339.0 ps for ``clk`` and 356.1 ps for
  ``clk_csr`` in ``func``.
* The SPEF files came from the flow's ``6_final.spef``, because the sign-off
  extraction is dated before the kept database. The two files are the same.
* Leakage in the models: 2,170.7 uW at SS, 1,301.6 uW at TT and 1,246.8 uW
  at FF, of which the nine SRAMs' typical figure is the same at every corner.

Not checked
-----------

The final database does not exist yet, so none of these figures is a release
figure. There is no model of ``shift``, the models' single-valued checks
follow the locked driver only, the insertion arcs are nominal, and the three
instances have not been timed together at chip level.
