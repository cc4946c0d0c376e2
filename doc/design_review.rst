=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through ordinary operation, limits with errors and
mode changes, and the budgets, and reported only faults that they could show.
A second reading of the revised plan found three more cases (R8 to R10), and
the first placements showed two more (R11 and R12). A review of the
closure amendments found four (C1 to C4), and a review of the registered
resets and the SRAM gating found three more (R13 to R15), and a review of the
lane and power gating found two (R16 and R17). A review of the release 1.1
result word ECO found four (E1 to E4), a review of the release 1.2 idle
power plan found five (I1 to I5), and a review of the 1.25 GHz speed grade
plan found four (S1 to S4). The
table keeps each failing case, its severity, the fix now in the
specification, and the bench run or flow run that covers it. Results are kept
in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - 
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - From idle, ``trig_valid`` and ``cand_tvalid`` rise together and both are
       taken at one edge. The beat's write meets the decision's first read on
       the single SRAM port, or the decision reads one new and 255 old tone
       groups. Back-to-back packets meet this at every boundary.
     - high
     - The trigger wins. The beat waits in the ingress register, and its write
       and the rest of its packet wait until the decision ends. The loaded bit
       clears at once (see R9).
     - ``test=collisions``, each ``tdest`` on both streams and a trigger
       inside a packet train
   * - R2
     - After idle, the registered ingress enable first sees ``tvalid`` on the
       edge that takes beat 0, so beat 0 is lost. After ``tlast`` the SRAM gate
       closes before the write of beat 256, so tone group 255 is not written
       while the memory is marked loaded. A decision's last read capture is
       lost the same way.
     - high
     - Each gate condition is computed one cycle ahead from upstream valid
       bits and holds until its group drains. ``tready`` rises only on an edge
       that the ingress gate passes. The loaded bit sets when the write of beat
       256 is committed.
     - ``test=edges`` (one packet from idle, ranges of one tone group at 0 and
       at 255), ``test=cases`` (``range_edges``)
   * - R3
     - The sounding unit stops after beat 99 of a packet to station 3. With
       ``trig_ready`` held low during an open packet, all later triggers
       miss the MAC's 10 us, even those that do not name station 3.
     - medium
     - Stream traffic never holds ``trig_ready`` low. The open memory is not
       loaded, so a trigger that names it is rejected and any other runs.
     - ``test=stream_errors``, a truncated packet and one without ``tlast``,
       each followed by triggers that name the open memory and another one
   * - R4
     - Status and results kept in ``clk_csr`` flops miss a one-cycle ``clk``
       event on every other edge, so about half of the result updates and
       error pulses are lost. ``rst_csr_n`` alone would clear the loaded bits
       of intact memories, and a ``clk_csr`` clear would last two ``clk``
       cycles.
     - medium
     - Loaded bits, errors and records are ``clk``-domain registers under
       ``rst_n``, read as steady values. A write-one-to-clear becomes one
       ``clk`` strobe, and a set in the same cycle wins.
     - ``test=collisions`` (events on both ``clk`` phases, a clear against a
       set), ``test=resets``
   * - R5
     - With all bytes of the row and the stream at -128, im = 131,072, which
       rounds to 2,048 and must saturate. The plan had claimed plus or minus
       130,560 and excluded the 12-bit saturation from coverage.
     - medium
     - The bounds are corrected. The 12-bit saturation stays in coverage and
       the model saturates. The accumulator bound still holds, so only the
       unreachable accumulator and combine arms are excluded.
     - ``test=cases`` (``all_min``), through the model and the RTL
   * - R6
     - Stage 7 held rounding, saturation, a full 12-bit squarer and its final
       adder, about 880 to 950 ps at SS against about 720 ps available, while
       stage 8 held about 290 ps.
     - high
     - Stages 5 to 8 are rebalanced so that no stage holds both a
       carry-propagate add and a multiplier array. The tenth cycle stays in
       reserve.
     - placed timing at SS with scan flops, clock gates, OCV and uncertainty;
       the full sign-off run (``runs/2026-12-23-route-2.rst``), where one lane
       path (stage 4 to 5) misses setup at SS by 2.2 ps
   * - R7
     - At chip level ``clk_csr`` can lag ``clk`` by its divider's clock to
       output, about 37 ps at FF. Hold on the roughly 700 register-file
       crossing bits then fails by about 36 ps, and the block's Liberty model
       hides those paths from chip timing.
     - high
     - The chip delivers ``clk_csr`` within 50 ps of ``clk`` at the ports,
       either way. The SDC adds the window to the uncertainty of every path
       between the two clocks, and the integration notes state it.
     - sign-off timing, setup at SS and hold at FF on all crossings in both
       directions with the window applied (full sign-off run,
       ``runs/2026-12-23-route-2.rst``: in ``func`` only ``scan_in[7]``, timed
       against ``clk``, misses hold into a ``clk_csr`` register, by 9.9 ps at
       FF; in ``shift`` the AXI4-Lite inputs miss by up to 23 ps; both listed)
   * - R8
     - Beat 256 of a packet to memory m is taken at t and the next packet's
       first beat to m at t+1. The set due at t+2 marks m loaded while the
       second packet writes it, and a trigger then reads a half-written memory.
     - high
     - A first beat to m at t+1 or t+2 cancels the pending set.
     - ``test=collisions``, back-to-back packets to one memory with a trigger
       during the second
   * - R9
     - A first beat taken at a trigger's acceptance edge is held through the
       decision. If its loaded bit cleared only when the held write went ahead,
       a trigger waiting at the MAC is accepted right after the result, sees
       the memory loaded, and reads it while the new packet overwrites it.
     - high
     - The first beat clears the loaded bit on the edge that takes it, also
       while it is held, so no guard cycle is needed.
     - ``test=collisions``, a held first beat followed by a waiting trigger
   * - R10
     - Software reads the per-candidate records while the next decision runs
       and gets a set mixed from two decisions.
     - medium
     - Records are cleared at acceptance and updated in place. ``STATUS`` holds
       a busy bit and a decision count, and software reads it before and after
       the records and discards a set that overlapped a decision.
     - ``test=collisions``, record reads during a decision
   * - R11
     - A reset asserted while a stream master offers a beat. The plan asks
       that no port accepts a transfer while its logic is in reset, but
       ``rst_n`` (320 ps in) gated onto ``snap_tready`` (445 ps out) leaves
       97 ps, and placement measured 155 ps for the port buffer, the gate and
       the output buffer.
     - medium
     - Each reset is registered once at its port and the logic takes the
       copy, so the logic is reset at edges k+1 to m when the port is sampled
       low at k to m-1. The readies and valids of every port and the root gate
       enables sample the port, so no transfer completes at an edge at which
       its logic is reset. A transfer at k is taken by running logic and lost
       with the rest of the state at k+1. No path runs from an input port to an
       output port any more.
     - ``test=resets`` on RTL and netlist, with a trigger, a beat and a
       register access offered at the first edge of each reset
   * - R12
     - Sixteen chains, one clock domain each, within 10% of each other. The
       ``clk_csr`` domain has 283 flops and ``clk`` about 5,830, so 15 ``clk``
       chains hold about 389 and the spread is 27%.
     - low
     - The ``clk_csr`` flops head one chain and hand over to ``clk`` flops
       through one lock-up latch (DLLx1 on the ``clk_csr`` leaf clock), so all
       16 chains hold 342 or 343 flops. In ``func`` the latch's output gets
       eight RVT BUFx2 cells of hold delay (C4; three HB4xp67 up to 1.1, which
       the dont-use list bars).
     - ``scripts/check_floorplan.py`` (16 chains within 10%, exactly one
       crossing with its latch), ``scripts/scan_shift.py`` at ``clk_csr``
       -50, 0 and +50 ps, ``runs/2026-12-23-scan-3.rst``
   * - R13
     - The first sign-off run had six clock pins over the 60 ps slew limit at
       TT. Three are write-data registers below the SRAM root gate, which the
       ungated SRAM channels remove. The other three are ingress data
       registers, which sit behind the stream root gate and a bank gate that
       synthesis adds for their ``tready`` enable, so each stream keeps a
       branch of two gates in series (71 and 134 registers).
     - medium
     - Each stream's data bank has a root gate of its own, enabled by the
       ingress ``tready`` register. That register is computed a cycle ahead and
       is exactly the bank's load condition, so the bank loads on every edge
       that its gate passes. The bank has no reset, so its gate needs no
       forcing. Only the packet counters (14 and 13 flops) keep a local gate.
     - sign-off's ``clocks:slew`` at TT, ``make clock-report``,
       ``test=edges`` and ``test=collisions``
   * - R14
     - The specification said that local gates from synthesis take the reset
       copy into their enables together with their banks. Synthesis never
       gates a bank that has a reset (a flop with reset over enable), and in
       the last netlist none of the 4,955 registers behind local gates takes
       ``rst_n``.
     - low
     - The specification states the rule as it is: registers that take the
       reset copy are never behind a local gate, so each sees every edge that
       its root gate passes during reset.
     - ``test=resets`` at the minimum length on the netlist
   * - R15
     - The edges of ``trig_ready`` around a reset were misstated. The
       ``rst_csr_n`` example gave ``trig_ready`` as 1 "unless ``rst_n`` is in
       force" at the edge after the configuration's last reset, but its flop
       samples the ``rst_n`` port, so what counts is the port at that edge.
       The integration notes said that every ready follows its reset port at
       the next edge, while under ``rst_csr_n`` ``trig_ready`` falls and rises
       one ``clk`` edge later than the AXI4-Lite readies.
     - low
     - The example reads "unless ``rst_n`` is sampled low", and the
       integration notes state that a trigger can still be taken one ``clk``
       edge after ``rst_csr_n`` is first sampled low, and the first trigger
       after the reset two ``clk`` edges after it is sampled high.
     - ``test=resets`` with both resets overlapping, released in either order
       and on adjacent edges
   * - R16
     - The lane and power banks lost their enables so that no local gate sits
       below their root gates, and ``flow/synth.tcl`` unmapped any enable left
       on the nets ``lane_clk`` and ``power_clk`` before ``clockgate``. After
       flattening the lane gate's net keeps only the name
       ``g_lane[0].u_lane.clk``, so the selection took the 366 power flops and
       none of the 2,515 lane flops. No lane flop has an enable now, so the
       netlist has no nested gate, but an enable added later in the lane field
       would get a second gate without notice.
     - low
     - The flops are selected from the root gate cells, and synthesis stops if
       a gate from ``clockgate`` hangs below either root gate. The bank
       changes themselves were read against every reader of the lane and
       power stages, the accumulator, the score at selection, reset and the
       SRAM capture mask, and no fault was found.
     - ``make synth`` with the assertion, seen to stop once with the unmapping
       removed; ``make clock-report``; ``make unit-test``, the bench,
       coverage, mutants and equivalence at sign-off
   * - R17
     - The same review ran the bench at one and two lanes. At one lane
       ``test=resets`` failed: a reset whose first edge falls in the
       sequencer's ``Send`` state leaves the result word on ``res_data`` for
       the cycle after that edge, which the interface allows, but the bench
       demanded 0. Separately, a mutant that keeps the lane gate open in idle
       survives, since no port can see it.
     - low
     - The bench accepts exactly the expected word in that one cycle, and a
       unit bench of the sequencer checks when the lane gate opens and
       closes.
     - ``signoff run --only bench`` at 1, 2 and 4 lanes, ``make unit-test``
       (``runs/2026-12-23-bench-lanes.rst``)
   * - C1
     - The flow's shift constraints held ``scan_en`` at 1. OpenSTA then passes
       no edge through any clock gate, so gated banks such as the ``csr_rdata``
       registers got no hold repair in shift, while sign-off times them and
       shows output hold misses there.
     - high
     - The flow leaves ``scan_en`` free in shift and holds it at 1 only when
       sign-off sets its mode variable. The AXI4-Lite ports are counted from
       the clock that the tester gives them in shift.
     - sign-off's hold in ``shift`` at SS, TT and FF
   * - C2
     - The SRAM power added for the IR drop was 0 and 2.0 mW, so a macro
       reached its 3 or 5 mW only while its clock ran 95% of the window or
       more. Back-to-back decisions give about 94.5%, so the drop would be
       judged on less current than the specification assumes.
     - medium
     - The additions are 0.3 and 2.3 mW, which hold from 85% of the window,
       and ``scripts/sram_power.py`` fails when any SRAM counts less than its
       3 or 5 mW in sign-off's instance power.
     - sign-off's power group and ``make sram-power``
   * - C3
     - The IR drop was judged at TT (0.7 V), while every requirement holds at
       SS. At 0.63 V the limit is 18.9 mV, and the fixed SRAM power weighs
       (0.70/0.63)^2 more in percent, so 3.0% at TT reads about 3.35% at SS.
     - medium
     - Power and IR drop are judged at SS. Idle power is judged at SS too,
       with TT reported beside it.
     - sign-off's ir group at SS, ``make idle-power``
   * - C4
     - In ``func`` the lock-up latch between the ``clk_csr`` and ``clk``
       parts of the crossing chain opens on a ``clk`` rising edge, so its
       output reaches the next SI pin about 20 ps later and fails SI hold
       against the 58 ps window by about 45 ps at FF. The half period of
       margin exists only in ``shift``.
     - medium
     - The net from the latch to the next SI pin gets about 60 ps of hold
       delay, which its 800 ps of setup room allows.
     - sign-off's hold in ``func`` at FF, and the scan shift simulation
       through that chain
   * - E1
     - The result registers reset with priority over their enable, so
       synthesis left them on the free-running clock with a feedback
       multiplexer in each D input. A new mask flop hung on its neighbours'
       leaf with only the mask logic would load on every edge. Decision N
       returns 0x0014C65A, decision N+1 clears the records, and a read of
       ``LAST`` during N+1 returns 0x0000C65A.
     - medium
     - Each of the eight new flops gets the same feedback multiplexer and
       synchronous reset as its neighbours in the ECO stage.
     - ``test=mask`` (back-to-back decisions with ``LAST`` read during the
       next one) on the patched sources, and sign-off's equivalence of the
       ECO database against the 1.1 synthesis
   * - E2
     - With ``LAST`` bits 21:18 constant in 1.0, synthesis removed their term
       from the register file's read multiplexer, so after the ECO a read of
       0x0C would still return 0x0000C65A.
     - medium
     - Four AND-OR terms (the 0x0C decode with ``LAST[18+c]``) go into
       ``read_data[21:18]`` on ``clk_csr``, with hold buffers on these
       ``clk`` to ``clk_csr`` paths.
     - ``test=mask`` (``LAST`` read after a decision with a nonzero mask),
       sign-off's equivalence and hold in ``func`` at FF on the ECO database
   * - E3
     - The chain that takes the eight flops grows, and a chain file left as
       it was would make the scan shift simulation and the tester unload that
       chain 8 bits out of step.
     - low
     - The ECO stage writes the chain file with the new order, lengths and
       domain header, and the integration notes list it as changed.
     - ``make scan-shift`` on the ECO database, every chain end to end
   * - E4
     - The ECO stage rips up the nets of each changed cell and of its
       neighbours over three rows, 10 to 20 nets a cell, so a goal of 200
       rerouted nets could not hold for 30 to 40 cells.
     - low
     - The goal is 1,000 nets, and the run record gives the stage's own
       count beside sign-off's.
     - sign-off's frozen figures on the ECO database
   * - I1
     - The root gate enables sample ports: ``rst_n`` for the SRAM, lane and
       power gates, ``tvalid`` for the ingress gates, ``trig_valid`` with
       ``trig_ready`` for the control gate, and ``csr_awvalid`` and
       ``csr_wvalid`` one edge before T for the ``clk_csr`` gate. A register
       fed by a port must be clocked within 44.45 ps of the mean arrival
       (270.2 ps for ``clk`` at SS in 1.1), so an enable register near the
       root misses by about 200 ps at every corner. Without the port term each
       gate opens one edge late, and after ``rst_n`` in idle ``res_data``
       still shows the old word at k+1.
     - critical
     - The enable registers are port registers, placed and clocked at the
       mean arrival with the wake set. The path from each to its root gate's
       enable pin then has about 480 ps, and the enable logic ahead of it a
       whole cycle.
     - sign-off's port skew check (38.2 ps at SS against 44.45 ps on the
       clean run of b9ecf66, ``runs/2026-12-24-clean-run-1.2.rst``; the
       farthest port registers are the snapshot data capture, early, not
       the enable registers, ``runs/2026-12-24-clock-skew-1.2.rst``); the
       gating checkers in ``srp_gating_tb``
       (``wake``, ``reset_gates``) and in the release bench, which judge
       every gate at k+1, a+1 to r+1, the first beat after idle and T;
       ``test=resets`` (``res_data`` at k+1)
   * - I2
     - The chip balances its tree to the published mean arrival (``clk``
       270.2, 209.9 and 179.6 ps, ``clk_csr`` 287.8, 216.4 and 175.9 ps at
       SS, TT and FF). Delay moved from the trunk into small buffers near the
       sinks and below the gates scales differently across corners, so a
       block within every locked limit can move a port register by 60 to
       70 ps against 1.1 at FF and use up the hold margin at the MAC.
     - high
     - The mean arrival of both clocks stays within 10 ps of 1.1's at every
       corner. Every port arc of the 1.2 Liberty models is compared with
       1.1's, and an arc worse by more than 10 ps is named in the release
       notes as a change for the chip to time.
     - ``make clock-report`` at SS, TT and FF, and
       ``scripts/arc_compare.py`` (``make arc-compare``) against
       ``models/reference_1_1``. On the clean run of b9ecf66 sign-off's
       mean arrivals are within 4.5 ps of 1.1's (``clk`` +0.6 / -0.8 /
       -2.0 ps, ``clk_csr`` +4.5 / +0.2 / -0.2 ps at SS / TT / FF) and the
       clock report's within 7.2 ps; 2,328 arc edges are worse by more
       than 10 ps, all within the port budgets and named by port in
       ``doc/arc_changes_1_2.rst`` and the integration notes
       (``runs/2026-12-24-clean-run-1.2.rst``)
   * - I3
     - ``rst_n`` or ``rst_csr_n`` in idle. The readies are low during the
       reset, so no handshake occurs and a bank gate enabled by its handshake
       alone passes no edge. ``LAST`` still reads 0x0014C65A after the reset
       instead of 0, and ``LIMITk`` keeps its written value instead of
       0xFFFFFFFF. Synthesis never gates a bank with a reset (R14), so these
       gates are written by hand and nothing adds the reset term.
     - high
     - The enable of each of ``u_trigger_gate``, ``u_result_gate``,
       ``u_write_gate`` and ``u_read_gate`` is its handshake OR the registered
       reset of its domain, so it also passes edges k+1 to m, or the
       ``clk_csr`` edges K+2 to M.
     - ``srp_gating_tb`` ``reset_gates`` (each reset alone with every gate
       closed, then ``res_data``, the records, the decision count and the
       configuration checked),
       whose checkers require each bank gate to pass exactly its handshake
       edges and the edges in force; ``test=resets`` and ``test=mask`` of the
       release bench
   * - I4
     - The control gate passes every edge from a+1 to r+1. Without 1.1's
       feedback multiplexers, ``res_data`` loads its D input on every edge of
       the decision: after ``rst_n`` a trigger with tag 0x5A is accepted at a,
       and at a+1 ``res_data`` already carries the tag while ``res_valid`` is
       low. ``RESULT_c``, ``SIG_c`` and ``INTF_c_k`` could not hold between
       their writes either.
     - medium
     - ``res_data`` and the records keep their load conditions as feedback
       multiplexers under the control gate. ``LAST`` and the decision count,
       which load only at r, sit behind ``u_result_gate``.
     - the release bench's result checks after a reset and during a decision
       (``test=resets``, ``test=mask``, ``test=collisions`` with record reads
       during a decision); ``srp_gating_tb`` ``reset_gates`` (``res_data`` 0
       after ``rst_n``)
   * - I5
     - ``clear_seen`` and ``errors`` are ``clk`` flops in the register file.
       Behind the control gate, a write-one-to-clear accepted at T in idle
       waits for the next trigger, and the stale strobe then also clears an
       error set after T. Moved to ``clk_csr``, ``errors`` would lose ``clk``
       error sets on every other edge (R4).
     - medium
     - The ``clk`` bits of the register file that a write or an error changes
       in idle stay in the wake set: ``ERRORS`` and ``clear_seen``, the loaded
       bits and their pending sets, and busy (25 bits).
     - ``srp_gating_tb`` ``wake`` (clears of ``ERRORS`` in idle against error
       sets one edge before, at and after the clear, each read back);
       ``test=collisions`` of the release bench (a clear against a set)
   * - S1
     - A register path loses 89 ps at 800 ps, but a port path loses the
       period's change less its budget's: 89 ps for the stream ports, 57 ps
       for the MAC ports and 98 ps for the AXI4-Lite ports and
       ``rst_csr_n``. 1.2's ``csr_araddr[4:2]`` setup arc of 583.4 ps at SS
       comes to 1,622.7 ps against 1,600, and a cut in the RTL would add a
       read cycle that the port sees.
     - high
     - Each path class has its own loss. Port paths are closed by cells and
       placement, never by a cycle that a port sees, and the register-file
       read keeps its latency.
     - the measurement of 1.2 at 800 ps by unit and port group
       (``runs/2026-12-25-measure-1.2-at-800.rst``: the AXI4-Lite inputs
       miss by 47.7 ps and the stream inputs by 39.7 ps at SS); sign-off of
       ``cloister_srp_1250`` on the 2.0 database
   * - S2
     - 0.83 of 1.2's 1.40 mW idle power at SS is leakage. If about 12,000
       more cells stay off RVT for the faster clock, the 1.125 GHz part
       passes 1.779 mW, the figure the chip adopted 1.2 for, while the 15%
       bar still passes at about 8%.
     - medium
     - Idle standard-cell power at SS at 1.125 GHz stays at or below
       1.779 mW by the same script and windows, and leakage recovery goes on
       until it holds.
     - ``make idle-power`` at 1.125 GHz on the 2.0 database, with the idle
       split beside 1.2's
   * - S3
     - The stream ports have 445 ps because the sounding and beamforming
       units are distant. Scaled to 400 ps at 800 ps, the budget would take
       45 ps from the chip's longest nets, and the block would be signed off
       against a budget the chip may not meet.
     - medium
     - The 1.25 GHz limits keep 445 ps on ``snap_*`` and ``cand_*``, which
       leaves 355 ps from the pin to the capture register.
     - sign-off's port checks at 1.25 GHz; the stream port group rows of
       ``runs/2026-12-25-measure-1.2-at-800.rst``
   * - S4
     - The plan gave 288 ps to every other ``func`` port, while the limits
       time ``rst_csr_n`` with the AXI4-Lite ports at 720 ps of
       ``clk_csr``, as 1.2's constraints do. An SDC written from the plan
       would fail the constraint check.
     - medium
     - ``rst_csr_n`` is timed with the AXI4-Lite ports at 720 ps
       (``constraints/func_1250.sdc``).
     - sign-off's ``sdc`` check of ``cloister_srp_1250``
   * - 
     - Examined and not taken. The stream readies were said to miss their
       445 ps output budget if their flops sit at the 350 ps insertion cap.
     - none
     - Port budgets count from the mean clock arrival at the registers, so the
       absolute insertion cancels and only each port register's offset from
       the mean counts. Port registers are kept near the mean.
     - sign-off's clock check on port registers

A transfer that completes at the first edge that samples its reset low was
examined and not taken as a fault. The logic still runs at that edge and takes
the transfer, and the next edge clears it with the rest of the state, so the
sender loses it just as it would lose one taken a cycle earlier. No transfer
completes at any edge at which the logic is reset (``test=resets``).

``test=review`` repeats the failing cases of R1 to R5 and R8 to
R10 in one run.

The review of the idle power plan did not estimate whether the remaining idle
power reaches the target, nor how the padded free-running branch tracks the
gated branches across corners. Both rest on the first measurements of the 1.2
database. On the clean run's database, ``make clock-groups`` puts the
free-running ``clk`` registers 14.3, 10.8 and 9.7 ps above the clock's mean
over all sinks at SS, TT and FF, and the earliest gated branch (the snapshot
data capture) 33.5, 22.2 and 16.5 ps below it
(``runs/2026-12-24-clock-skew-1.2.rst``). The plan's wake set had also named reset synchronizers and a
``clk_csr`` divider, which the block does not have: each reset is registered
once, and ``clk_csr`` comes divided from the chip.
