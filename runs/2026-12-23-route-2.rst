First full pass to GDS
======================

The run was made by ``make signoff NUM_CORES=10`` in a fresh clone with an empty
build folder, on the frozen RTL (9f790ac). Synthesis to fill ran at flow commit
9a02d9a. The final stage was then redone three times at later commits, each
time only the final stage, because its hook had faults that the first two
attempts showed. The figures below come from the last one (0365502).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time at 10 threads
     - result
   * - synthesis
     - 2 min
     - 49,764 cells, 15,464 um2 with the SRAMs
   * - floorplan to detailed placement
     - 11 min
     - 49,611 cells, 7,028 um2; SS setup clk +30.1 ps, clk_csr +218.1 ps
   * - clock tree
     - 8 min
     - as trial ``t1`` of the tree record: SS insertion 352.6 ps mean, 393.1 ps
       max, skew 88.3 ps; 60,304 cells
   * - global route
     - 15 min
     - overflow 0 (20.1% of resources); SS setup -0.5 ps (1 endpoint), FF hold
       +2.0 ps; SS insertion 363.1 / 401.5 ps, skew 76.9 ps; 61,190 cells,
       8,166 um2
   * - detailed route
     - 24 min
     - markers 16,193, 1,812, 1,075, 5, 0 after the five passes; no antenna
       violation; 397,282 um of wire and 595,084 vias

The corrected floorplan removed the two seam markers of the previous trial
route, and the trunks at the default width with double spacing routed clean.

Faults in the final stage
-------------------------

The leakage recovery hook runs ahead of the final report. Its first version
stopped at once::

   [ERROR STA-0116] lib_cell must be a single lib cell.

The final stage loads the slow and the fast libraries, so each RVT name
matched two cells. With that fixed, the hook swapped 5,599 cells while its own
figures showed no wire load at all::

   [INFO FLW-0961] before recovery: setup WNS 93.9 ps, TNS 0.0 ps, hold WNS -80.5 ps

``extract_parasitics`` with the flow's single process corner annotates no
timing corner. A test on the filled database gave the same slack with no
parasitics and after extraction (setup 93.91 ps), and the expected figures
once the SPEF was written and read back for each corner (setup -43.39 ps on the
ungated ``scan_en`` path that the flow's constraints leave free). The hook was
changed to read the SPEF back, and then moved 3,697 cells with no new
violation in its own timing::

   [INFO FLW-0961] before recovery: setup WNS -43.4 ps, TNS -213.8 ps, hold WNS -9.5 ps, slew 29, capacitance 0
   [INFO FLW-0965] after recovery: setup WNS -43.4 ps, TNS -207.7 ps, hold WNS -9.5 ps, slew 29, capacitance 0

The sign-off run on that database then found about 5,400 spacing markers that the
router had not reported, and six M2 wires missing from the GDS, with this
note::

   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The hook extracted in the session that writes ``6_final.odb``. It now writes a
copy and extracts the copy in an openroad session of its own
(``flow/final_extract.tcl``), so the written wires stay as routed. That sign-off
run was stopped, and the figures of the run that counts are in the index.

Sign-off
--------

``make signoff`` then ran ``signoff run --record`` on the final database (flow
749cd10), with every group in ``func`` and ``shift`` at SS, TT and FF::

   SIGNOFF OPEN cloister_srp (not signed off): 23 passed; open: ir, slack, clocks, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - ``func`` SS
     - -4.9 (8 endpoints, TNS -20.9)
     - +1.9
   * - ``func`` TT
     - +82.2
     - -6.6 (1 endpoint)
   * - ``func`` FF
     - +113.6
     - -9.9 (1 endpoint)
   * - ``shift`` SS
     - +574.9
     - -16.7 (1 endpoint)
   * - ``shift`` TT
     - +633.2
     - -20.4 (5 endpoints, -60.6 in all)
   * - ``shift`` FF
     - +664.6
     - -23.0 (10 endpoints, -102.0 in all); output hold -1.8

Other figures of the run: static IR drop 8.83% on VDD and 10.41% on VSS at
98.4 mW (62.5 mW of it in the SRAM views), 29 data pins over the 320 ps slew
limit at SS, 6 clock pins over 60 ps at TT (89.4 ps), clock skew 78.5 ps and
port skew 42.0 ps, router and DRC markers 0 (the deck ran on 62 of 308
windows), LVS pass. ``lock`` is not applicable in a clone that stands alone.

The setup misses are ``rst_n`` into the ``result_interference`` registers
(-4.9 ps) and one lane path from stage 4 to stage 5 (-2.2 ps). The ``func``
hold miss is ``scan_in[7]`` into the SI pin of a ``clk_csr`` register. The
``shift`` misses are the AXI4-Lite inputs: in shift every input counts from
``clk``, and ``csr_arvalid`` reaches ``csr_arready``'s ``clk_csr`` register
through the 58 ps window, while the flow repairs hold in ``func`` only::

   Startpoint: csr_arvalid (input port clocked by clk)
   Endpoint: csr_arready$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by clk_csr)
     0.2672   data arrival time
     0.0580    0.2860   inter-clock uncertainty

Closure ECO trial
-----------------

A trial hook on a copy of the filled database (not committed, four threads)
read back per-corner parasitics, held ``scan_en`` at 0, took the fill out and
ran ``repair_design``, ``repair_timing -setup -setup_margin 5`` and
``repair_timing -hold -hold_margin 8`` inside ``global_route
-start_incremental``, then ``detailed_placement``, ``global_route
-end_incremental`` and ``detailed_route``. Repair inserted 10 buffers for slew,
resized 23 cells for setup and inserted 27 hold buffers. The router took 34
minutes and six passes (1,090, 42, 21, 5, 5 and 0 markers), since its first pass
covers the whole design. The trial then stopped at filler placement, because
the final stage's environment has no ``FILL_CELLS``, so its timing was not
measured and it did not go into this run. The ``shift`` hold misses need the
shift constraints in the same repair, which the trial did not have.
