Release 1.1: clean sign-off of 1.0 and the ECO
==============================================

One ``make signoff NUM_CORES=12 SIGNOFF_JOBS=10`` of commit fdb0b72, in a
fresh clone beside the locked limits with an empty build folder, built 1.0
from the sources, signed it off, ran the release 1.1 ECO stage on the signed
off database and signed that off too. It ran in one piece in 8,477 s (141 minutes, 116 minutes to the 1.1 verdict); it exited with status 2 because of the one failed check below. The
machine was shared with DRC seed runs, a CI run and, towards the end, the
release bars below.

.. code-block:: text

   SIGNOFF PASS cloister_srp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cloister_srp_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 1.0 run wrote the same figures to ``runs/signoff.csv`` as the release
run of 3cae1d9, so the file did not change for 1.0, and the clean run's ECO
database is the same, byte for byte in its DEF, netlist and chain file, as
the one that ``make eco-1.1`` wrote at the same settings in the working
checkout. Equivalence of the ECO netlist against the 1.1 synthesis passed
6 of 6, and the bench with ``test=mask`` and gate-level simulation (22 of 22)
passed on the ECO netlist.

One project check failed in the run. On the ECO database ``idle-power``
could not build its testbench, because ``scripts/idle_power.py`` did not put
the 1.1 bench's folder on Verilator's include path (``srp_tb_mask.svh``).
Commit 4cff762 fixes that, and the check then ran alone on the clean run's
ECO database: idle standard-cell power is 13.0% of full load at SS (9.8% at TT), against at most 15%, PASS (1,339 s). Scan shift, four-state, clock report, Vt mix and
leakage passed on the ECO database in the clean run, and all seven project
checks on 1.0.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Stage
   * - cells added
     - 54 (goal at most 60)
     - 54: 8 flops, 41 logic cells, 5 hold buffers
   * - cells removed
     - 4, the tie cells of ``res_data[21:18]`` (named in ``[frozen]``)
     - 79, with 75 filler cells that sign-off does not count
   * - cells resized, moved
     - 0, 0 (goal none moved)
     - 0, 0
   * - nets routed again
     - 521 (goal at most 1,000)
     - 616 stripped of their wires and routed

Before and after
----------------

.. list-table:: 1.0 and 1.1 in the clean run of fdb0b72
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - setup ``func`` SS / TT / FF (ps)
     - +10.4 / +158.8 / +226.6
     - +10.4 / +158.7 / +226.5
   * - setup ``shift`` SS / TT / FF (ps)
     - +1,390.2 / +1,589.2 / +1,695.2
     - +1,389.8 / +1,588.4 / +1,694.6
   * - TNS, every mode and corner
     - 0
     - 0
   * - hold ``func`` and ``shift`` SS / TT / FF (ps)
     - +23.0 / +15.4 / +8.3
     - +23.2 / +15.6 / +8.4
   * - ``clk`` insertion mean / max / skew, SS (ps)
     - 277.4 / 317.5 / 57.1
     - 277.5 / 317.6 / 57.1
   * - ``clk`` at TT, FF (ps)
     - 215.3 / 255.7 / 56.3, 183.8 / 224.8 / 58.8
     - 215.3 / 255.8 / 56.3, 183.9 / 224.8 / 58.8
   * - ``clk_csr`` at SS, TT, FF (ps)
     - 292.0 / 304.1 / 15.3, 219.4 / 228.4 / 11.9, 178.2 / 185.5 / 10.1
     - 291.9 / 304.1 / 15.5, 219.4 / 228.4 / 12.2, 178.2 / 185.6 / 10.4
   * - port skew, clock skew, clock-pin slew at TT
     - 28.2 ps, 54.3 ps, 36.3 ps (0 of 5,671 over)
     - 28.3 ps, 54.3 ps, 36.3 ps (0 of 5,679 over)
   * - IR drop at SS, VDD / VSS
     - 2.09% (13.2 mV) / 2.12% (13.4 mV)
     - 2.09% (13.2 mV) / 2.12% (13.4 mV)
   * - power at SS on the workload, of it SRAMs
     - 65.96 mW, 38.17 mW
     - 65.97 mW, 38.17 mW
   * - placed cells, Vt mix SLVT / LVT / RVT
     - 55,391, 4.3% / 10.9% / 84.8%
     - 55,441, 4.3% / 10.9% / 84.8%
   * - idle power, SS and TT
     - 13.0%, 9.8%
     - 13.0%, 9.8% (run alone after the fix)
   * - leakage at TT, standard cells / SRAMs
     - 71.25 uW / 1,160.10 uW
     - 71.17 uW / 1,160.10 uW
   * - SRAM power (each 256x64, each 256x128)
     - 3.35 mW, 5.36 mW
     - 3.35 mW, 5.36 mW
   * - decision time, 4 lanes
     - 2,655 cycles
     - 2,655 cycles
   * - scan chains
     - 16 of 354 to 355, 48 of 48 shifts
     - 16 of 354 to 362, 48 of 48 shifts with the rewritten chain file
   * - worst data slew at SS
     - 308.5 ps
     - 310.5 ps (the ECO's LAST decode buffer)

Standard-cell leakage reads 0.08 uW lower on 1.1 although cells were added.
The new cells are RVT and four TIELO cells went; we did not trace the
difference further.

Hand-off
--------

``make handoff`` wrote the 1.1 views from the ECO database with sign-off's
extraction of each corner. ``make lef-compare``: "the 1.1 LEF is the 1.0 LEF, byte for byte". The model check
(5 ps on every optimistic difference) passed on both releases:

.. list-table:: Model against block, most optimistic difference of any port (ps)
   :header-rows: 1

   * - Release, views
     - SS
     - TT
     - FF
   * - 1.0, views of the committed writer before the margins (``runs/2026-12-23-models-1.0.rst``)
     - +17.9 in hold (``cand_tdest[1]``), FAIL
     - +13.9 in hold (``cand_tdest[1]``), FAIL
     - +10.1 in hold (``cand_tdest[1]``), FAIL
   * - 1.0, clean run
     - -0.01 in every check, PASS
     - -0.01 in every check, PASS
     - -0.01 in every check, PASS
   * - 1.1, clean run (79 outputs timed, with ``res_data[21:18]``)
     - -0.01 in every check, PASS
     - -0.01 in every check, PASS
     - -0.01 in every check, PASS

Release bars
------------

``signoff run signoff/cloister_srp_1_1.toml --release`` in the clean run's
clone, on its database and with the record that it wrote: ``SIGNOFF PASS cloister_srp_1_1: 30 passed``, the record compared, in 1,423 s.

DRC windows
-----------

The ECO database got the same twelve draws as 1.0
(``runs/2026-12-24-drc-seeds.rst``): every run passed with 0 markers and drew the same windows as on 1.0, 181 of 308 in all. Of the nine windows that hold new cells, eight were drawn. The ninth, column 2 in row 13, holds the four ``res_data[21:18]`` port buffers at the north-west pins and was never drawn in twelve draws of either release, so sign-off's DRC has not run where those four cells stand. The flow's deck, run by us on all 308 windows, is in ``2026-12-24-drc-flow-deck.rst``; the clean run of c608834, with every project check passing on both databases, is in ``2026-12-24-clean-run-c608834.rst``.
