Routing: the trunk rule's width
===============================

Global route of ``base`` after the second tree (flow of this commit, without
``flow/route_trunks.tcl``), judged with global-route parasitics at one corner a
session (``make report-clock PARASITICS=global``)::

   [INFO GRT-0096] Final congestion report:
   Total          3464541        749228           21.63%             0 /  0 /  0
   REPORT slow clk setup WNS -2.8 ps TNS -13.8 ps, 9 failing endpoints
   REPORT fast clk hold WNS 13.0 ps TNS 0.0 ps, 0 failing endpoints
   REPORT slow clk insertion mean 328.0 ps, min 279.1, max 371.4, skew 92.3 ps, 5833 registers

With no overflow and setup 3 ps short, detailed routing went ahead. The
trunks then carried a rule of double width and double spacing on M4 to M7.
Every marker that the router could not clear was ``Rect Only`` on a trunk,
where a double-width wire meets a via of the default width::

   [INFO DRT-0199]   Number of violations = 634.
   Rect Only            0      0      0      0      0    348      0    270

The count fell by a tenth an iteration (390 at the tenth), so the run was
stopped. ``flow/route_trunks.tcl`` now sets the rule back to the default width
before detailed routing and keeps the double spacing. A copy of the same
global route (variant ``ndr1``) routed with it:

.. list-table::
   :header-rows: 1

   * - detailed route iteration
     - double width
     - default width, double spacing
   * - 0
     - 21,328
     - 16,424
   * - 5
     - 634 (618 Rect Only)
     - 2
   * - 10
     - 390
     - 2

Two markers stayed in ``ndr1`` through iteration 35. Both are M4 spacing
between the lowest read-data pin of an upper station SRAM and the lower SRAM
under it (S0 over S1 at x = 79.6 um, S2 over S3 at x = 113.0 um), at the seam
where the two macros abut::

   srcs: inst:g_snap\[1\].u_sram.u_macro net:g_snap\[0\].u_sram.read_data\[0\]
   bbox = (79.6200, 44.1600) - (79.6440, 44.2080) on Layer M4

That needs a gap between the stacked macros in the floorplan, which was not
changed here. The ``base`` variant itself has not been routed with the new
rule, so its next ``make final`` reruns global and detailed routing (about an
hour on 8 threads).
