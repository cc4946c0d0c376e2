Clock tree with the lane and power groups on their root gates alone
===================================================================

The change is kept on the branch ``lane-gating-trial`` (commit ab2b0e1, on top
of 68fc047) and is not on the main line: it was tried while the clean run of
7e38df9 was building, and it still needs its review row and a routed run.

After the SRAM group lost its nested gates, the rebuild ``r13`` had its
deepest registers in the lane field. Synthesis had put bank gates under
``u_lane_gate`` for every pipeline stage with an enable, and five more under
``u_power_gate``. The latest register after routing was a lane stage 5
register (423.8 ps at SS), and the setup miss of that run (-24.3 ps) ran from
lane stage 5 to stage 6, across two of those gates.

.. list-table:: Nested gates of ``r13``, from its synthesized netlist
   :header-rows: 1

   * - root gate
     - bank (registers behind the nested gate)
   * - ``u_lane_gate``
     - stage 5 products (962), stage 4 copies (514), lane-field entry (328),
       stage 7 squares (306), accumulators (128), stage 6 sums (106), stage 8
       energy (94), tags and picks (15, 8, 8)
   * - ``u_power_gate``
     - row sums (98), operands (58), products (58), best candidate (56),
       score (48)

The fix
-------

We made the change that the SRAM group got. Every pipeline bank of the lane
and power groups now loads on each edge of its gated clock, and its contents
count only while its stage's valid bit is set, as before. The valid bits
themselves are unchanged.

.. list-table::
   :header-rows: 1

   * - file
     - change
     - why the function is kept
   * - ``rtl/srp_operand.sv``
     - tags, picks and entry registers without enables
     - each is read only in the cycle after its valid bit, and that bit is
       set exactly when the register was loaded from a valid stage on the
       previous edge, so it holds the same value as before
   * - ``rtl/srp_lane.sv``
     - stages 4 to 8 without enables, stage 7 squares and first flag masked
       with ``stage6_valid``, accumulator without enable
     - an empty stage 8 now carries zero energy and no first flag, so the
       accumulator adds 0 and keeps its sum. ``sum_valid`` still takes
       ``stage8_valid``
   * - ``rtl/srp_power.sv``
     - operand, row and product stages without enables, ``score`` follows
       ``product`` on every edge
     - the signal check issues at step 32, its product is valid in step 35
       and nothing issues after it, so ``score`` at ``SelectStep`` (36) is
       that product as before
   * - ``flow/synth.tcl``
     - ``dffunmap -ce-only`` on every flop on ``lane_clk`` and ``power_clk``
       ahead of ``clockgate``
     - the remaining enables (the 56 best-candidate flops) become feedback
       multiplexers, which is the same logic without a gate

``clockgate`` does nothing at all when given a partial selection (0 flops
converted in a small test), so the flops are excluded by unmapping their
enables first. They hang on the submodules' clock wires, which are aliases
of ``lane_clk`` and ``power_clk``, so the selection needs ``%a``.

Function
--------

Run in the clone of commit 68fc047 with this change:

.. code-block:: text

   make model-test        71 passed
   make unit-test         srp_lane, srp_power, srp_regfile, srp_sram: BENCH PASS
   signoff run signoff/cloister_srp.toml -j 3 --only lock,design,bench,coverage,mutants --out build/function
   N/A   lock         (no lock folder beside the clone, so nothing was compared)
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        14 of 14 items passed, 93 s
   PASS  coverage     5 of 5 items passed, 95 s
   PASS  mutants      2 of 2 items passed, 341 s

The five mutant survivors lie in the clock gate wrapper, the sequencer and an
SRAM port register, none in the changed files. ``lock`` did not compare,
because the clone stands outside the project's folder.

The tree
--------

``make cts NUM_CORES=3`` ran the committed flow on this RTL, from synthesis
through ``flow/post_cts.tcl`` and its timing repair. Synthesis now leaves 7
gates of its own, against 22 in ``r13``. Only the ingress packet counters
(14 and 13 flops) still sit behind a second gate, as the specification
intends. The 2,515 lane registers and 366 power registers hang directly on
their root gates.

``make clock-report`` reads ``4_cts.odb`` with no extraction, so it estimates
every wire from placement with the platform's clock estimate of 51 ohm/um.
We also timed the same database with the clock wires on M6 and M7
(``set_wire_rc -clock -layers {M6 M7}``, the layers the tree is routed on),
grouped by the gates above each register. Both runs were measured the same
way.

.. list-table:: ``clk`` at SS on ``4_cts.odb``, placement estimates
   :header-rows: 1

   * - figure
     - ``r13``
     - this trial
   * - ``clock_report`` mean / max / skew (ps)
     - 378.8 / 527.7 / 214.9
     - 324.6 / 431.0 / 154.9
   * - same at TT
     - 305.6 / 451.8 / 205.4
     - 262.5 / 368.5 / 155.0
   * - same at FF
     - 269.7 / 418.1 / 205.2
     - 232.1 / 340.5 / 159.8
   * - M6/M7 estimate, mean / max / skew (ps)
     - 333.7 / 396.7 / 101.4
     - 280.4 / 324.4 / 58.9
   * - M6/M7, lane registers mean / max (ps)
     - 326.2 / 368.7
     - 277.9 / 293.7
   * - M6/M7, SRAM group registers, latest (ps)
     - 375.3
     - 301.9
   * - M6/M7, free-running registers mean (ps)
     - 336.6 (13 buffers)
     - 287.9 (11 buffers)
   * - worst clock-pin slew at TT, M6/M7 (ps)
     - 138.0 (``g_cand[3].u_sram.u_macro/clk``)
     - 84.8 (same pin)
   * - worst register clock-pin slew at TT, M6/M7 (ps)
     - 63.2 (``g_lane[2].u_lane.stage5_imag[133]``)
     - 65.4 (``cand_write_data[82]``)
   * - hold after the tree: endpoints, worst (ps), buffers inserted
     - 2,805, -70.7, 6,861 + 26
     - 2,547, -55.1, 5,209 + 1
   * - setup before / after repair (ps, 10 ps margin)
     - -40.8 (99 endpoints) / +10.1
     - -18.6 (75 endpoints) / +11.2
   * - cells at synthesis / after the tree
     - 50,005 / 57,305
     - 49,885 / 55,071

The tree builder pads less once no lane bank sits behind a second gate. The
lane branch carries 8 buffers to every register where it carried 8 to 11, the
free-running registers lost two, and the SRAM gate branch went from 9 or 10 to
6 or 7. In both estimates the latest sinks are now the SRAM clock pins that
``flow/post_cts.tcl`` hangs on the tree, followed by the port registers of
``g_cand[0]`` and the candidate ingress data bank. The worst setup endpoint
before repair moved from lane stage 6 to a lane accumulator bit:

.. code-block:: text

   [INFO RSZ-0046] Found 2547 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5209 hold buffers.
   [INFO RSZ-0094] Found 75 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -18.553 |   -14933.4 |     -381.6 |     75 | g_lane\[0\].u_lane.sum\[20\]$_SDFF_PP1_/D
       final |       1 |      12 |        0 |      0 |     0 |    -0.0% |   11.163 |   -14885.1 |        0.0 |      0 | u_collect.store_value\[0\]\[1\]$_SDFF_PP1_/D

What was not run
----------------

Nothing past the clock tree ran: no global or detailed route, no extraction,
no sign-off timing, slew or clock groups, no gate-level simulation or
equivalence of the new netlist, no scan shift or four-state check, and no
idle power. Every figure above is a placement estimate. In ``r13`` the
platform estimate read 45.6 ps over the routed mean and 103.9 ps over the
routed maximum (333.2 and 423.8 ps), and the M6/M7 estimate put the latest
register in the SRAM group while routing put it in the lanes, so neither
estimate shows that the cap of 350 ps or the 60 ps clock-pin slew now holds.
The register clock-pin slews that failed in ``r13`` (119.7 ps at TT) were lane
leaves seen only after routing.
