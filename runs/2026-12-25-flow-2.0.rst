First implementation of release 2.0 at 1.25 GHz
===============================================

This is the first run of the whole flow on the 2.0 sources, closed at 800 ps,
with both sign-off configurations judging its database. It is not the release
run: that is one clean ``make signoff`` from an empty build folder, which has
not been done yet. The database's stage hashes equal those of the flow inputs
at commit 240dba7, so that commit rebuilds it. The run reused one build folder
(``make global-route`` and then ``make final``, ``NUM_CORES=12``), and the
machine was shared with other runs for all of it.

What went in
------------

* The RTL cuts of ``runs/2026-12-25-measure-1.2-at-800.rst``: the lane takes
  its reserve cycle (ten from address to accumulator) with a split
  accumulator, the stream combine and power control take added cycles, and
  the decision takes 2,673 cycles at four lanes (1.2: 2,655; bound 2,860).
* Scan chains ordered by clock branch (``runs/2026-12-25-scan-order.rst``).
* The branch aim and the small free-running buffers in the clock tree stage
  (``runs/2026-12-25-branch-aim.rst``).
* The flow's constraints, synthesis target and repair at 800 ps.

Stages
------

==========================  =====================================================
stage                       result
==========================  =====================================================
synthesis                   49,457 cells, 15,434 um2
placement (3_place)         worst setup +33.1 ps at SS, ideal clocks, estimated
                            wires, every unit and port group passing
clock tree (4_1_cts)        clk mean -0.2 ps at SS and -0.7 ps at FF from 1.1's,
                            clk_csr +1.0 and +2.9 ps (the stage's estimate);
                            4,516 hold buffers in shift (1.2: 5,121), 8 setup
                            endpoints left for global route
global route (5_1_grt)      overflow 0; repair ended at -11.6 ps against its
                            10 ps margin
detailed route (5_2_route)  0 violations, 329,733 um of wire
closure ECO (6_1_fill)      before: SS setup +8.6 ps, hold -0.1 ps, 56 slew
                            misses; after: SS setup +11.1 ps, hold +16.1 ps at
                            SS and +9.4 ps at FF, no slew or capacitance miss
final (leakage recovery)    3,892 of 9,303 candidates to RVT, setup +11.1 ps
                            kept
==========================  =====================================================

Sign-off
--------

``signoff run signoff/cloister_srp.toml --record`` and ``signoff run
signoff/cloister_srp_1250.toml --record`` on this database
(``runs/signoff.csv`` holds their figures):

.. code-block:: text

   SIGNOFF PASS cloister_srp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk: 0.040201 ns (at most 0.04), g_snap[0].u_sram.wd_in[12]$_DFF_P_/CLK
           at 0.232, mean 0.2722; 2 of 305 port registers over
   SIGNOFF FAIL cloister_srp_1250 (not signed off): 28 passed; failed: clocks

=====================================  =================  =================  ==========
figure                                 1.25 GHz           1.125 GHz          1.2
=====================================  =================  =================  ==========
func setup SS / TT / FF (ps)           +11.1 / +106.3 /   +100.1 / +195.3 /  +10.1 /
                                       +150.3             +239.3             +174.3 /
                                                                             +226.9
shift setup SS / TT / FF (ps)          +1,466.4 /         same               +1,472.3 /
                                       +1,637.5 /                            +1,639.0 /
                                       +1,729.6                              +1,726.2
hold SS / TT / FF, both modes (ps)     +28.8 / +21.0 /    same               +29.1 /
                                       +9.4                                  +18.5 / +8.4
port skew, clk (ps)                    40.2 (limit 40)    40.2 (limit        38.2
                                                          44.45)
clock skew (ps)                        78.8               78.8               72.1
clock pin slew at TT (ps)              35.5               35.5               35.4
IR drop VDD / VSS                      2.28 / 2.58%       2.05 / 2.32%       2.30 /
                                                                             2.07%
power in sign-off's window (mW)        73.13              65.77              65.83
=====================================  =================  =================  ==========

TNS is 0 in every mode and corner at both grades. The 1.25 GHz grade misses
only the port skew, by 0.2 ps, at SS. The two registers over are snapshot
write-data registers of ``g_snap[0]`` (``wd_in``), which sit on one leaf of the
snapshot data capture branch, 40.2 ps before the mean at SS, 29.5 ps at TT and
24.4 ps at FF. The branch aim aimed that branch by the middle of its port
registers' earliest and latest arrival (-8.3 ps at SS from 1.1's mean in the
stage's estimate). The spread inside the branch, which the aim does not
touch, left this one leaf early once routed; its width was not measured.

A mend tried on the routed database
-----------------------------------

A copy of the database took a step in the closure ECO that put an RVT BUFx2 at
the clock pins of port registers more than 34 ps early at SS. It found 18
registers, all ``g_snap[0].u_sram.wd_in`` bits between 36.5 and 40.2 ps early,
and gave them 2 buffers. After the reroute the FF hold of those registers'
input paths fell to -2.2 ps (``wd_in[30]`` SI, ``wd_in[2]`` D): the ECO's own
hold repair had fixed them against the unrouted estimate of the new clock nets.
The step was taken out again, that run was stopped before its final stage,
and its port skew was not measured. The mend belongs in the clock tree stage,
where hold repair follows the tree.

Power and cells
---------------

``make idle-power GRADE=1125`` (the same script and windows as 1.2) on this
database gives idle standard-cell power of 1.4707 mW at SS at 1.125 GHz,
against 1.779 mW, and 0.4732 mW at TT. Full load is 27.3503 mW at SS and
32.1104 mW at TT, so idle is 5.4% of full load at SS. 1.2 gave 1.4034 and
0.6885 mW idle. Leakage rose with the faster cells, and the free-running
branch's small buffers took clock power off. The Vt mix of 55,319 cells is
SLVT 8.7%, LVT 12.9% and RVT 78.3% (1.2: 4.1, 10.5 and 85.4% of 56,107).

What was not done
-----------------

``make views`` and ``make project-checks`` then ran on this database.

* The hand-off wrote an SDC for each grade and shift. The model check passed
  at SS, TT and FF at 800 and 889 ps (worst optimistic difference 0.01 ps),
  and the LEF equals 1.1's.
* The arc comparison against 1.2's models fails. 2,291 arc edges are worse by
  more than 10 ps, the largest ``scan_out[9]`` clock to output, +293.8 ps at
  SS, since the chains now end where the cut falls. 48 arcs are missing or
  new on ``scan_in[4]`` and ``scan_in[6]``, whose chains swapped clocks when
  the crossing chain moved to another port.
* 10 of 13 project checks pass. The clock report at 1.25 GHz fails on the port
  register above, and output slew fails at both grades on ``scan_out[12]``
  (357.9 ps against 320 ps, driven by ``output422``).
* Idle at 1.25 GHz is 1.5020 mW at SS and 0.5069 mW at TT, against full load
  of 30.3064 and 35.6710 mW. TT leakage in standard cells is 119.35 uW before
  recovery and 102.15 uW after (1.2: 86.34 and 74.10 uW).

No clean run, ``--release`` or CI of a release was done on this database.
