The clock branch aim in the tree stage
======================================

The clock tree stage (``flow/post_cts.tcl``) moves every gate up to the
clock entry and then brings each clock's mean arrival to 1.1's at SS and FF.
Until now it did that with rounds of one buffer at the head of every branch,
the same master everywhere, so it kept whatever balance the tree builder had
left between one gated branch and another. On 1.2 that left the snapshot data
capture branch 21.7 ps early and sign-off's port skew at 38.2 ps
(``2026-12-24-clock-skew-1.2.rst``), which fits 1.2's 44.45 ps but not the
40 ps of the 1.25 GHz grade. The what-if on 1.2's tree
(``2026-12-24-branch-aim-trial.rst``) aimed each branch at the clock's mean
at SS alone and raised the FF skew. This run puts the aim into the stage and
decides at SS and FF together.

What the stage does now
-----------------------

Every gate output is a branch, and so are the loads on a trunk net that lead
to no gate (the free-running registers). Each branch is aimed on its own at
1.1's mean arrival, with the estimate-to-sign-off offsets that the rounds
already used, so the clock's mean lands there too. A round puts one trial
buffer of each of three masters at every head and measures what it adds at
SS and at FF. Each branch then takes the mix of up to six buffers of each
master whose predicted errors come nearest to 1.1's arrival at both corners
(the larger of the two counts), aiming 6% short because a stack of buffers
adds a little more or less than single ones and a branch can only be
delayed. The rounds stop when no branch gains 0.5 ps. Gated branches take
BUFx12f in RVT or LVT and BUFx6f in SLVT, which switch only while their gate
is open. The step is deterministic: two runs of it on one tree of 1.2's
placement printed the same rounds.

A branch that holds registers on port paths is aimed by the middle of their
earliest and latest arrival, and any other branch by its mean. The first run
aimed every branch by its mean, and the candidate data capture branch, which
spreads its 133 port registers over 40.6 ps at SS, then had its latest port
register 24.7 ps above the clock's mean at SS and 22.5 ps at FF.

Small buffers near the free-running registers
---------------------------------------------

The tree builder feeds the 44 free-running ``clk`` registers through a chain
of BUFx24_SL from the clock entry down to the branch's first fan-out and then
through more BUFx24_SL and dummy loads. On 1.2's placement that was nine
buffers in a line from the entry to the registers, then five more and three
dummy loads, and g800a's branch has 14 BUFx24_SL. All of them switch in idle. The stage now keeps the chain's first buffer, which
drives the wire from the entry, takes out the rest with the dummy loads, and
gives every buffer of the branch the smallest SLVT master whose loads see at
most 40 ps of slew at SS (BUFx4f_SL in every case here). The branch's delay
then comes from buffers at its first fan-out, next to its registers. The
``clk_csr`` free-running branch (4 registers) is treated the same.

Small RVT and LVT buffers scale too much from SS to FF for this. The
rebuilt branch arrives 181.5 ps before 1.1's at SS and 128.0 ps at FF
(a ratio of 1.42), while BUFx2_SL adds 15.4 / 9.3 ps (1.66) and BUFx4_SL
21.6 / 13.7 ps (1.58), and on 1.2's placement BUFx2_R added 27.5 / 13.8 ps
(1.99). Only the larger
SLVT buffers come near that ratio (BUFx12f_SL 15.0 / 10.2 ps, 1.47), so the
free-running branches take BUFx4_SL, BUFx2_SL and, where the branch needs
more delay at FF than small ones give, BUFx12f_SL. The ``clk`` branch ended
with four BUFx12f_SL among its eleven new buffers and still 4.6 ps late at SS
and 8.8 ps early at FF.

Commands and inputs
-------------------

The placed database is that of the g800a run of the main line at 800 ps. Its
results and logs up to and including placement, with its chain file and
stage hashes, were copied into ``aim``, and only the tree stage ran again.

.. code-block:: text

   make cts FLOW_VARIANT=aim NUM_CORES=8                       # commit e7eee29, 541 s
   CHECK_TREE_ESTIMATE=1 make clock-groups CHECK_THREADS=3 \
       CHECK_DATABASE=build/flow/results/asap7/cloister_srp/aim/4_1_cts.odb
   CHECK_TREE_ESTIMATE=1 make clock-groups CHECK_THREADS=1 \
       CHECK_DATABASE=<g800a results>/4_1_cts.odb

The first attempt stopped in the SRAM step (``can't use empty string as
operand of "/"``), since this branch did not yet carry the main line's fix
of that step (f80e8f5), which the g800a run had. With it merged, the aim by
means ran (commit dac478c, 629 s), then the aim as described (e7eee29, 541 s).
g800a's tree stage took 1,154 s. The machine's load during either run was not
recorded.

From the stage's log (e7eee29):

.. code-block:: text

   [INFO FLW-0954] free-running branches: 12 chain buffers and 4 dummy loads removed, buffers sized 10 BUFx24_ASAP7_75t_SL to BUFx4f_ASAP7_75t_SL
   [INFO FLW-0953] clk branch u_snap_data_gate.u_cell: 71 registers, 70 on port paths, -1.0 ps at SS and 0.9 ps at FF from 1.1's (buffers: 2 BUFx12f_ASAP7_75t_R)
   [INFO FLW-0953] clk branch u_cand_data_gate.u_cell: 134 registers, 133 on port paths, -3.6 ps at SS and 1.9 ps at FF from 1.1's (buffers: 1 BUFx12f_ASAP7_75t_L, 1 BUFx6f_ASAP7_75t_SL)
   [INFO FLW-0953] clk branch clk free-running: 44 registers, 32 on port paths, 4.6 ps at SS and -8.8 ps at FF from 1.1's (buffers: 4 BUFx4_ASAP7_75t_SL, 2 BUFx2_ASAP7_75t_SL, 4 BUFx12f_ASAP7_75t_SL, 1 BUFx2_ASAP7_75t_SL)
   [INFO FLW-0943] clk after 2 rounds: mean -2.3 ps at SS and -2.6 ps at FF from 1.1's, estimated
   [INFO FLW-0943] clk_csr after 2 rounds: mean 2.0 ps at SS and 2.3 ps at FF from 1.1's, estimated

Every other ``clk`` branch ended within 4.3 ps of 1.1's at both corners, and
every ``clk_csr`` branch within 3.6 ps.

Results
-------

Clock figures come from ``make clock-groups`` with the tree-stage estimate,
on each run's ``4_1_cts.odb``. Its arrivals are late arrivals from the port
with a BUFx2 driver and no derate, so its means read above the stage's own
(on g800a's tree 287.0 ps at SS against the stage's 278.3 ps, which is
272.3 ps with its offset to sign-off). The change between the databases is what counts. The
farthest port register is measured from the mean of every sink, as in the
1.2 what-if. The means against 1.1's come from the stage's own log (FLW-0943,
estimate with the offsets), which measures only SS and FF.

.. list-table:: Tree stage on the 800 ps placement (ps, mW)
   :header-rows: 1

   * - figure
     - g800a (flow's rounds)
     - aim by means (dac478c)
     - aim (e7eee29)
   * - ``clk`` mean against 1.1's, SS / FF (stage log)
     - +2.1 / -1.3
     - -1.4 / -2.3
     - -2.3 / -2.6
   * - ``clk_csr`` mean against 1.1's, SS / FF (stage log)
     - -1.7 / -2.9
     - +2.0 / +2.3
     - +2.0 / +2.3
   * - ``clk`` mean, SS / TT / FF (clock-groups)
     - 287.0 / 220.1 / 185.5
     - 282.7 / 217.7 / 184.1
     - 281.8 / 217.2 / 183.8
   * - ``clk_csr`` mean, SS / TT / FF (clock-groups)
     - 297.9 / 220.3 / 178.4
     - 300.8 / 224.5 / 183.5
     - 300.8 / 224.5 / 183.5
   * - ``clk`` skew over every sink, SS / TT / FF
     - 67.4 / 54.4 / 48.8
     - 55.1 / 47.9 / 47.2
     - 54.1 / 47.7 / 47.2
   * - ``clk_csr`` skew, SS / TT / FF
     - 19.6 / 14.4 / 12.1
     - 9.0 / 7.0 / 4.6
     - 9.0 / 7.0 / 4.6
   * - farthest ``clk`` port register from the mean, SS / TT / FF
     - 30.9 / 22.4 / 18.5
     - 24.7 / 23.3 / 22.5
     - 22.4 / 19.2 / 19.9
   * - farthest ``clk_csr`` port register, SS / TT / FF
     - 16.2 / 11.7 / 9.2
     - 6.9 / 5.2 / 2.9
     - 6.9 / 5.2 / 2.9
   * - free-running ``clk`` branch: buffers
     - 15 (14 BUFx24_SL, 1 BUFx12f_R)
     - 17
     - 17 (6 BUFx4f_SL, 4 BUFx4_SL, 3 BUFx2_SL, 4 BUFx12f_SL)
   * - its capacitance driven at SS, its buffers' power at SS / TT / FF
     - 85.8 fF, 0.307 / 0.302 / 0.421
     - 63.5 fF, 0.089 / 0.101 / 0.137
     - 63.5 fF, 0.089 / 0.101 / 0.137
   * - free-running ``clk_csr`` branch: buffers, capacitance, power at SS
     - 14, 38.6 fF, 0.099
     - 17, 21.7 fF, 0.026
     - 17, 21.7 fF, 0.026
   * - hold buffers (shift, then func)
     - 5,061 and 33
     - 5,075 and 39
     - 5,056 and 40
   * - setup after the stage's repair: WNS, failing endpoints
     - -10.5, 4
     - -10.5, 4
     - -10.5, 4

The power column is that of the branch's own buffers with the clock's rate
(889 ps) as activity, which is what they draw in idle, and it leaves out the
registers' clock pins, which are the same in every column. The skew falls at
every corner. The farthest port register moves from the early end (the
candidate and snapshot data captures) to the late end of the candidate data
capture, whose own spread (31.7 ps at FF) sets it now. At FF it is 1.4 ps
further out than in g800a's tree, and at SS 8.5 ps nearer.

What was not checked
--------------------

- Nothing here is routed, extracted or signed off. On 1.2 routing and
  extraction added about 10 ps to the skew, and the offsets from the
  estimate to sign-off were measured on the first 1.2 database, not on this
  tree. Whether sign-off's port skew at 1.25 GHz now clears 40 ps is not
  known until a routed run.
- Idle power was not measured by ``scripts/idle_power.py``, which needs a
  final database. The figures above are the tree's own, from the estimate.
- The port arcs were not compared with 1.2's. The free-running registers and
  the capture registers move by up to 16 ps, so the arcs will move.
- The stage's setup repair ended at the same WNS and endpoints as g800a's,
  but its StTNS column ended at -14,087.1 ps against -4,173.2 ps (-14,117.5
  with the aim by means; before the repair -14,979.3 against -15,093.0). We
  did not trace what that column sums or why the repair closed less of it.
- The free-running ``clk`` branch is 8.8 ps early at FF against 1.1's, since
  no buffer here matches the ratio of SS to FF delay that it needs. Its
  registers stay well inside the bar, but the mix may need the LVT or SLVT
  flavour of other masters on another placement.
- The port registers are found by the same walk from the ports as
  ``make clock-groups`` uses. Sign-off does not name its own set.
- The trials on 1.2's placement that set the masters and the 6% were made
  with a scratch script outside the flow and are not kept.
