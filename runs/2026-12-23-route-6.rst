Clean run of 3cae1d9: signed off
================================

``make signoff NUM_CORES=12 SIGNOFF_JOBS=10`` ran in a fresh clone of 3cae1d9
beside the locked limits, with an empty build folder. It took 6,409 s in one
piece (started 16:48, sign-off verdict at 18:00, hand-off views, model check
and project checks done at 18:35). Bench, review and CI runs shared the
machine for parts of it.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  clocks       16 of 16 items passed, 409 s
   PASS  drc          3 of 3 items passed, 691 s
           note: the deck ran on 62 of the die's 308 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 741 s
   SIGNOFF PASS cloister_srp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   model_check: PASS SS, model within 30.0 ps of the block on every optimistic difference
   7 passed, 0 failed
   exit 0 seconds 6409

Stages to the ECO gave the same databases as the run of 946af14
(``runs/2026-12-23-route-5.rst``). The ECO buffered the two leaf pins that
failed there and routed 65 nets again.

.. code-block:: text

   [INFO FLW-0975] cand_write_data[102]$_DFF_P_/CLK has 100.1 ps of clock slew at the slow corner
   [INFO FLW-0974] 2 leaf buffers for 2 clock nets over 50 ps
   [INFO FLW-0971] 6 cells new, resized or moved, 45 beside them; 65 nets to route again
   [INFO FLW-0970] after the ECO, func: slow setup 14.8 ps, hold 23.0 ps; fast setup 233.3 ps, hold 8.3 ps; setup TNS 0.0 ps, slew 0, capacitance 0
   [INFO FLW-0964] leakage recovery moved 4253 cells to RVT
   [INFO FLW-0965] after recovery: setup WNS 10.4 ps, TNS 0.0 ps, hold WNS 8.3 ps, slew 0, capacitance 0

Timing
------

Sign-off with its own extraction and 5% derates. TNS is 0 in every mode and
corner.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - ``func``
     - +10.4 / +158.8 / +226.6
     - +23.0 / +15.4 / +8.3
   * - ``shift``
     - +1,390.2 / +1,589.2 / +1,695.2
     - +23.0 / +15.4 / +8.3

Clocks
------

.. list-table:: ``make clock-report`` on sign-off's extraction
   :header-rows: 1

   * - clock
     - SS mean / max / skew (ps)
     - TT
     - FF
   * - ``clk`` (5,395 sinks)
     - 277.4 / 317.5 / 57.1
     - 215.3 / 255.7 / 56.3
     - 183.8 / 224.8 / 58.8
   * - ``clk_csr`` (284 sinks)
     - 292.0 / 304.1 / 15.3
     - 219.4 / 228.4 / 11.9
     - 178.2 / 185.5 / 10.1

Sign-off's clock checks: clock-pin slew at TT 36.3 ps at worst
(``cand_word[380]``), 0 of 5,671 pins over 60 ps; skew 54.3 ps; port skew
28.2 ps against 44.45 ps. Mean arrival that the port budgets count from:
``clk`` 270.2 / 209.9 / 179.6 ps and ``clk_csr`` 287.8 / 216.4 / 175.9 ps
at SS / TT / FF.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - data slew, capacitance
     - 0 pins over in both modes at every corner; worst slew 308.5 ps at SS
       (``cand_write_data[114]`` SI) against 320 ps
   * - IR drop at SS, 65.96 mW (38.17 mW in SRAMs)
     - VDD 2.09% (13.2 mV), VSS 2.12% (13.4 mV), limit 3%
   * - DRC, LVS, routing
     - 0 violations (deck on 62 of 308 windows), LVS and routing pass, 0
       router markers
   * - die, placed cells, utilization
     - 30,395.8 um2, 55,391 cells, 58.0%
   * - Vt mix (``make vt-mix``)
     - SLVT 4.3%, LVT 10.9%, RVT 84.8% of 55,391 cells, counted without
       49,195 decaps, 32,875 fill cells, 4,596 taps and the 9 SRAMs
   * - idle power (``make idle-power``)
     - 13.0% at SS (3.547 of 27.305 mW), 9.8% at TT (3.181 of 32.520 mW);
       load window 1,208.2 to 17,741.2 ns, idle window 18,008.5 to
       35,788.5 ns
   * - leakage at TT (``make leakage``)
     - standard cells 86.53 uW before recovery, 71.25 uW after (4,253 cells to
       RVT), SRAMs 1,160.10 uW
   * - SRAM power (``make sram-power``)
     - each 256x64 3.35 mW, each 256x128 5.36 mW, against 3 and 5 mW
   * - decision time at four lanes
     - 2,655 cycles on the final netlist (gate-level ``test=workload``, four
       seeds), against 10,240/4 + 300 = 2,860
   * - scan (``make scan-shift``)
     - 16 chains of 354 and 355 flops, 48 of 48 shifts at ``clk_csr`` -50, 0
       and +50 ps
   * - four-state (``make four-state``)
     - 9 of 9 control outputs known after reset
   * - equivalence, gate-level simulation, coverage, mutants
     - 6 of 6, 20 of 20, 100% lines and branches, 93.3% (control 85.0%)

Hand-off
--------

``make handoff`` wrote every view, with pins 203 west on M4, 170 north on M5
and 33 east on M4. The model check passed at every corner. The largest
optimistic differences are input hold at ``cand_tdest[1]`` (+17.9 ps at SS,
+13.9 at TT, +10.1 at FF); clock-to-output is within 5.0 ps. The full
comparison and the readback are in ``runs/2026-12-23-handoff-3.rst``.

Not run or not judged
---------------------

The DRC deck ran on 62 of 308 windows. The kit has no LVS deck, so no device
was extracted. The SRAMs have typical views only, so SRAM paths and power at
SS and FF are estimates. The route guides still hold clock runs below M6
(``runs/2026-12-23-route-5.rst``); nothing failed from them here.
