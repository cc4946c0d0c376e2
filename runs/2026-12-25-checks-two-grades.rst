Project checks, hand-off and sign-off at both speed grades
==========================================================

Release 2.0 signs off one database at two clocks: 1.25 GHz (800 ps,
``constraints/func_1250.sdc``, ``signoff/cloister_srp_1250.toml``) and
1.125 GHz (889 ps, ``constraints/func.sdc``, ``signoff/cloister_srp.toml``).
Until now the project checks, the hand-off views and ``make signoff`` knew
only the second. Several scripts had 889 ps, 1,778 ps or the 1.125 GHz SRAM
power written into them, or read ``constraints/func.sdc`` directly. This
record says how each of them now takes the grade, and what release 1.2's
clean database gives at both clocks. No 2.0 database exists yet, so nothing
here judges 2.0.

How a check gets its grade
--------------------------

``make`` takes ``GRADE=1250`` (the default) or ``GRADE=1125``, which picks
the constraints, the locked limits, the sign-off configuration and that
configuration's output folder. A script that reads an SDC takes its period
from the ``create_clock`` of ``clk`` there, and a script that reads the
limits takes the period and the port budgets from them. ``make
project-checks`` runs each check whose figure depends on the clock at both
grades, and the rest once.

.. list-table:: The project checks at each grade
   :header-rows: 1

   * - check
     - at 1.25 GHz
     - at 1.125 GHz
     - runs
   * - ``clock-report``
     - ``clk`` insertion at SS at most 350 ps; each clock's mean arrival
       within 10 ps of 1.1's at SS, TT and FF; every register on a port
       path within 40 ps of its clock's mean at every corner
     - the same, with 44.45 ps for the port registers
     - both grades
   * - ``idle-power``
     - the bench at ``+period_ns=0.8``, idle at most 15% of full load at SS,
       TT beside it
     - the bench at ``+period_ns=0.889``, the same bar, and idle at SS at
       most 1.779 mW
     - both grades
   * - ``output-slew``
     - the grade's SDC and limits
     - the same
     - both grades
   * - ``sram-power``
     - that grade's sign-off run, 3.33 and 5.56 mW assumed, 0.35 and 2.6 mW
       added
     - 3 and 5 mW assumed, 0.3 and 2.3 mW added
     - both grades
   * - ``four-state``, ``idle-census``
     - the bench at the grade's clock
     - the same
     - once, at ``GRADE``; both count cycles, not time
   * - ``scan-shift``, ``vt-mix``, ``leakage``
     - nothing that depends on the clock (shift is 250 MHz at both grades)
     - the same
     - once

The mean arrival is ``mean_clock_arrival`` under the grade's SDC, as sign-off
measures it (each register midway between early and late, the SRAMs left
out). The port registers are those that ``scripts/clock_paths.tcl`` finds by
walking the logic from each data port, measured the same way. The 1.779 mW
bar at 1.125 GHz is 1.2's own idle target, which 2.0 must keep because the
chip took 1.2 for its idle power. ``sram-power`` fails when the sign-off run
that it reads timed ``clk`` at another period than the grade's limits.

``make handoff`` writes the views once. The Liberty models are written under
``HANDOFF_GRADE`` (default 1250), and the SDC is written three times:
``cloister_srp_func_1250.sdc``, ``cloister_srp_func.sdc`` (1.125 GHz) and
``cloister_srp_shift.sdc``. ``make model-check`` times the block and the
models at each grade with that grade's period and port budgets. ``make
arc-compare`` now compares against release 1.2's models, kept unchanged in
``models/reference_1_2``, and ``make lef-compare`` still against 1.1's LEF.
``make arc-table`` writes ``doc/arc_changes_2_0.rst`` once there are 2.0
models.

``make signoff`` now runs ``make final``, then ``signoff run --record`` for
both configurations on the one database, then ``make views`` (hand-off,
model check at both grades, arc and LEF comparisons), then the 13 project
checks, and ends with ``make verdicts``, which prints both sign-off verdicts
and the result of every hand-off step and project check.

What was run
------------

Everything ran on the clean run of b9ecf66 (release 1.2), its final
database and its sign-off extraction, with one thread a tool:

.. code-block:: text

   CHECK_PARASITICS=<clean run 1.2>/signoff/cloister_srp/parasitics \
   make project-checks CHECKS=build/checks_rel12 CHECK_THREADS=1 \
       CHECK_DATABASE=<clean run 1.2>/base/6_final.odb LEAKAGE_BEFORE=<clean run 1.2>/base/6_1_fill.odb \
       SIGNOFF_OUT_1125=<clean run 1.2>/signoff/cloister_srp SIGNOFF_OUT_1250=build/signoff/rel12_1250 \
       WORK_HOME=<clean run 1.2>/flow
   make handoff NUM_CORES=1 HANDOFF_DIR=build/handoff_rel12 HANDOFF_DATABASE=<clean run 1.2>/base/6_final.odb \
       HANDOFF_EXTRACTION=<clean run 1.2>/signoff/cloister_srp/parasitics
   make model-check MODEL_CHECK_THREADS=1 HANDOFF_DIR=build/handoff_rel12 ...      # both grades
   make arc-compare ARC_COMPARE_MODELS=build/handoff_rel12
   make lef-compare HANDOFF_DIR=build/handoff_rel12
   make handoff-readback HANDOFF_DIR=build/handoff_rel12
   make four-state GRADE=1125 ...; make idle-census GRADE=1125 ...

``make project-checks`` ended ``project-checks: 13 passed, 0 failed`` in
about 95 minutes. The 1.125 GHz sign-off figures are those of the clean run.
For the 1.25 GHz ones, ``signoff run --only power,slack`` ran on the same
database from a copy of ``signoff/cloister_srp_1250.toml`` in the build
folder (see below).

Release 1.2 at both clocks
--------------------------

.. list-table:: Project checks on release 1.2's database
   :header-rows: 1

   * - figure
     - 1.2's record (889 ps)
     - 1.125 GHz here
     - 1.25 GHz here
   * - ``clk`` insertion at SS: mean, latest, skew (ps)
     - 279.0, 318.7, 79.9
     - 279.0, 318.7, 79.9
     - 279.0, 318.7, 79.9
   * - ``clk`` mean arrival SS / TT / FF (ps)
     - 270.8 / 209.1 / 177.6 (sign-off)
     - 270.8 / 209.1 / 177.6
     - 270.8 / 209.1 / 177.6
   * - ``clk_csr`` mean arrival SS / TT / FF (ps)
     - 292.3 / 216.6 / 175.7 (sign-off)
     - 292.3 / 216.6 / 175.7
     - 292.3 / 216.6 / 175.7
   * - farthest ``clk`` port register from the mean, SS / TT / FF (ps)
     - 38.2 at SS (sign-off's port skew)
     - -38.2 / -26.6 / -20.8, bar 44.45
     - -38.2 / -26.6 / -20.8, bar 40
   * - idle standard-cell power at SS / TT (mW)
     - 1.4034 / 0.6885
     - 1.4034 / 0.6885, bar 1.779 at SS
     - 1.4669 / 0.7526
   * - full-load standard-cell power at SS / TT (mW)
     - 27.1433 / 32.3117
     - 27.1433 / 32.3117
     - 30.0973 / 35.8974
   * - idle against full load at SS (TT)
     - 5.2% (2.1%)
     - 5.2% (2.1%)
     - 4.9% (2.1%)
   * - registers clocked in idle
     - 48, all in the wake set
     - 48, all in the wake set
     - 48, all in the wake set
   * - control outputs known after reset
     - 9 of 9
     - 9 of 9
     - 9 of 9
   * - worst output slew
     - ``snap_tready`` 208.6 ps of 320
     - 208.6 ps of 320
     - 208.6 ps of 320
   * - SRAM power counted, 256x64 / 256x128 (mW)
     - 3.349 / 5.356, 38.169 in all
     - 3.349 / 5.356, 38.169 in all
     - 3.724 / 5.983, 42.546 in all
   * - scan shift, Vt mix, TT leakage
     - 48 of 48; 4.1 / 10.5 / 85.4%; 86.34 to 74.10 uW
     - the same
     - (run once)
   * - model check at SS, TT and FF
     - pass, 0.01 ps
     - pass, most optimistic -0.01 ps
     - pass, most optimistic -0.01 ps

Every figure at 1.125 GHz equals 1.2's record to the printed digit. The
farthest port register, ``g_snap[0].u_sram.wd_in[25]`` at 232.5 ps, also
gives sign-off's port skew of 38.2 ps exactly, so our port register set
agrees with sign-off's on this database. ``clk_csr``'s port registers lie
within 4.1 ps of their mean.

At 1.25 GHz release 1.2 passes every project check. None of them judges
path slack, which is where 1.2 fails at the faster clock: sign-off's
``slack`` group gives setup -78.9 ps at SS in ``func``, with 1,131 of 12,267
endpoints missing (worst ``g_lane[0].u_lane.stage4_stream[60]`` to
``stage5_imag[110]``), and hold +8.4 ps. The model check's block side shows
the register-file read at the new budget, ``csr_araddr[3]`` setup -7.85 ps at
SS. The nearest project bar is the port registers', 38.2 ps against 40.
Leakage is most of idle power and does not follow the clock, so idle rises
only 4.5% (1.4034 to 1.4669 mW at SS) while full load rises 11%, and the
ratio falls. The SRAMs draw more at the faster clock, so
each counts more above its larger assumption.

The hand-off views written under the 1.25 GHz constraints equal 1.2's
released ones: the LEF and both netlists byte for byte, each SDC but for its
first line, and every value of every Liberty table within 0.01 ps (two TT
pins list their ``clk`` and ``clk_csr`` arcs in the other order, and the
leakage differs in the tenth digit). ``make arc-compare`` against
``models/reference_1_2`` finds 0 arcs worse by more than 10 ps, and ``make
lef-compare`` finds the LEF equal to 1.1's. The margins that the writer adds
are those of the clean run (largest 15.58 ps, ``snap_tdest[1]`` input hold at
SS). The arcs do not depend on the period, which is why one set of models
serves both grades.

The 1.25 GHz sign-off configuration
-----------------------------------

Sign-off's ``power`` group fails on ``signoff/cloister_srp_1250.toml`` as it
stands, on the 1.2 database and so on any other:

.. code-block:: text

   FAIL  power        3 of 4 items passed, 432 s
         fail period/clk: the workload test=workload runs clk at 0.889 ns, and the mode func signs it off at 0.8 ns; pass the bench that period in power.workload

With ``workload = "test=workload +period_ns=0.8"`` it fails on the other
clock, because it takes ``clk_csr``'s period from ``design.json``, which
states 1.778 ns:

.. code-block:: text

   fail period/clk_csr: the workload test=workload +period_ns=0.8 runs clk_csr at 1.6 ns, and the mode func signs it off at 1.778 ns; pass the bench that period in power.workload

A copy of the configuration in the build folder, with that workload and
with ``design`` pointing to a copy of ``design.json`` whose clocks are 0.8 and
1.6 ns, passed ``power`` (73.22 mW, 4 of 4 items). The 1.25 GHz figures of
``sram-power`` above come from that run. Neither file belongs to the checks,
and neither was changed here. Until the 1.25 GHz configuration gets its own
clock periods, ``make signoff`` fails that configuration's ``power`` group,
and ``sram-power`` at 1.25 GHz then fails too, since the run gives no
``macro_power_mw``.

Each changed check seen failing
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - ``clock_report.tcl``
     - 1.25 GHz SDC with ``clk`` at 700 ps and a 12 ps source latency
     - ``FAIL clk mean arrival at SS is +12.6 ps from 1.1's`` and ``FAIL clk
       port register g_snap[0].u_sram.wd_in[25]$_DFF_P_/CLK is -38.2 ps from
       the mean at SS, over 35.00 ps``
   * - ``idle_power.py``
     - release 1.1's final database and sign-off extraction, at 1.125 GHz
     - ``FAIL idle 3.5587 mW at SS is over 1.779 mW``, while its 13.0% of
       full load (27.3163 mW) passes the 15% bar; both equal 1.1's record
   * - ``idle_power.py``, ``idle_census.py``, ``four_state.py``
     - an SDC without ``clk``
     - ``FAIL no period of clk in ...``
   * - ``output_slew.tcl``
     - the 1.25 GHz limits with ``max_slew_ns = 0.2``
     - ``FAIL 2 of 93 output ports over their slew limit`` (``snap_tready``
       208.6 ps)
   * - ``sram_power.py``
     - the 1.125 GHz sign-off run judged at 1.25 GHz
     - ``FAIL .../report.json ran clk at 0.889 ns, and
       signoff/cloister_srp_1250.limits.toml at 0.8 ns``
   * - ``model_check.tcl``
     - release 1.1's models against 1.2's database at 1.25 GHz, SS
     - ``FAIL SS 301 differences over the tolerance of 5.0 ps or unmatched``
       (``csr_araddr[3]`` input setup optimistic by 157.07 ps)
   * - ``arc_compare.py``
     - release 1.1's models as new, against 1.2's, ``--fail-over``
     - ``2346 arcs worse by more than 10 ps ... FAIL``
   * - ``handoff_sdc.tcl``, ``handoff.tcl``
     - constraints ``func_900``
     - ``FAIL constraints/func_900.sdc does not exist``
   * - ``handoff_margins.tcl``, ``handoff_readback.tcl``
     - an SDC, or a missing file, as the limits
     - ``FAIL no period of clk in constraints/func_1250.sdc``,
       ``FAIL build/trial/none.toml does not exist``
   * - ``make`` targets
     - ``GRADE=900``
     - ``no grade 900, only 1250 1125``

What was not run
----------------

- ``make signoff``, ``make signoff-grades`` and ``make views`` as wholes:
  there is no 2.0 database. Their steps ran one by one as above.
- Sign-off at 1.25 GHz beyond ``power`` and ``slack``, and with the
  committed 1.25 GHz configuration, whose ``power`` group fails as shown.
- ``doc/arc_changes_2_0.rst``, which needs 2.0's models.
- CI, which is unchanged. Its ``signoff --early`` still reads only the
  1.125 GHz configuration.
