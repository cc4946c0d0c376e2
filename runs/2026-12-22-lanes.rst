Lane count from the first synthesis
===================================

We synthesized the whole block at two and at four lanes with the project's
flow (Yosys with read_slang, flat, LVT first, no adder map, ABC's speed
script, local clock gates on ICG cells), then placed both to see how the count
moves from synthesis to placement. The RTL was the snapshot of 19:51, which
the first RTL commit (f24448b) recorded apart from the ``LANES`` default.

.. list-table::
   :header-rows: 1

   * - LANES
     - synthesized cells
     - area with SRAMs
     - flops
     - placed cells (no taps)
     - core
   * - 2
     - 33,553
     - 13,413 um2
     - 5,036
     - 32,508
     - 200.7 x 125.3 um
   * - 4
     - 49,726
     - 15,454 um2
     - 6,116
     - 49,580
     - 215.2 x 134.2 um

Placement ended about 3% below the synthesized count, because repair removed
more buffers than it added. One lane pair costs about 16,000 cells. Two lanes
would end near 35,000 cells even with the clock tree and hold buffers, and
four lanes near 50,000 to 52,000, so we set ``LANES = 4`` as the top's
default. A decision then takes 2,560 projection cycles plus overhead, against
a bound of 2,860.

Not checked here: timing after the clock tree, and whether hold repair grows
the count by more than the 1,500 to 3,000 cells we expect.
