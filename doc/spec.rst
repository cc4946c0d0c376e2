==========================
Cloister-SRP specification
==========================

Cloister-SRP is the interference predictor of one radio of the access point.
When the MAC sends a multi-AP trigger, the block projects each of four
candidate two-stream precoders onto the channels of our own station and of up
to four stations of neighbouring access points. For each candidate it finds the
highest transmit power that keeps each named neighbour under its interference
limit, checks our SINR target at that power, and returns one candidate with its
power code. The block is sized for the 320 MHz channel, hardened once and flat
as ``cloister_srp`` in ASAP7, and placed three times on the chip.

The block comes in two speed grades from one layout, since parts are binned:
``clk`` at 1.25 GHz (800 ps) and at 1.125 GHz (889 ps), with ``clk_csr`` at
half the rate in each. This page describes release 2.0, the implementation
that signs off at both. Its interface is that of releases 1.1 and 1.2 with no
change: the same ports, handshakes, register map and reset behaviour, and the
same ``ID`` (version 0x02). Against 1.2 the lane pipeline takes its reserve
cycle, and power control and the stream combine take added cycles, so a
decision takes up to 18 cycles longer (see `Stage budget at 1.25 GHz`_).
Release 1.2 gated the clocks much closer to the root, so that the block draws
less power in idle, and 2.0 keeps that (see `Clock gating`_ and
`Release 1.2`_).

The ports and registers are specified in :doc:`interface`. What the chip must
provide is collected in :doc:`integration`.

Function
========

Channel snapshots arrive from the sounding unit and precoders from the
beamforming unit, each as a packet of 256 tone groups on a separate
AXI4-Stream port. They are written into nine single-port SRAMs. A trigger
names the neighbours and candidates that take part, and the block then reads the
memories in a fixed schedule, forms one energy term per dot product, and sums
the terms per station, candidate and stream.

.. code-block:: text

   snap_*  --> snapshot ingress  --> 5 x srp_sram_256x64  --+
   cand_*  --> candidate ingress --> 4 x srp_sram_256x128 --+--> select --> lanes --> stream combine
                                                            |                               |
   trig_*  --> sequencer: shadows, schedule, addresses -----+              S, I1..I4 per candidate
                                                                                            |
   res_*  <-- result port <-- selection <-- power control <---------------------------------+
   csr_*  <-> register file (clk_csr)

.. list-table:: Memories
   :header-rows: 1

   * - Store
     - Macro (wrapper)
     - Count
     - Word
   * - Snapshot
     - ``fakeram_256x64``, 16.72 x 42 um (``srp_sram_256x64``)
     - 5
     - One station at one tone group, four antennas of 8-bit I and Q
   * - Candidate
     - ``fakeram_256x128``, 16.72 x 84 um (``srp_sram_256x128``)
     - 4
     - One precoder at one tone group, two streams of four antennas

Both macros are single-port with a registered read. The kit's behavioural model
ORs a write into the old word, so the project keeps models of its own that
write the word. Reads and writes do not meet on one SRAM, because a decision reads
only memories that are loaded and a memory with an open packet is not loaded.

Schedule
========

A decision covers 5 stations, 256 tone groups, 4 candidates and 2 streams,
which is 10,240 four-term complex dot products. A lane forms one dot product
per cycle. ``LANES`` is a top-level parameter, planned at 2, and 1, 2 and 4 are
supported.

The schedule has three nested loops:

#. candidate groups of ``LANES``/2 candidates (one candidate when ``LANES`` is
   1), in ascending order, skipping a group with no active candidate,
#. the stations that take part, station 0 first and then the named neighbours in
   ascending order,
#. the tone groups from the station's first to its last, as set in its
   ``RANGE`` register.

Each cycle reads one station row and the candidate words of the group at the
same tone-group address. The station row is broadcast to all lanes. Lanes
2j and 2j+1 work on streams 0 and 1 of the group's candidate j. With one lane,
each station pass runs twice, stream 0 first.

With all stations taking part over their full ranges, the projection takes
10,240/``LANES`` cycles:

.. list-table:: Lane counts
   :header-rows: 1

   * - ``LANES``
     - Candidates per group
     - Groups
     - Projection cycles
     - Decision bound (cycles)
     - At 889 ps
   * - 1
     - 1, streams in turn
     - 4
     - 10,240
     - 10,540
     - 9.37 us
   * - 2
     - 1
     - 4
     - 5,120
     - 5,420
     - 4.82 us
   * - 4
     - 2
     - 2
     - 2,560
     - 2,860
     - 2.54 us

Three lanes are refused, and any value other than 1, 2 or 4 fails elaboration.
The eight streams that share one station row would split three, three and two,
so each row would take three cycles, or 5 x 256 x 3 = 3,840 cycles against a
bound of 10,240/3 + 300 = 3,713. Lane pairs would also straddle candidates.

Arithmetic
==========

For station k with row h (antenna a has h_a = hI + j hQ) and stream s of
candidate c with word w (w_a = wI + j wQ), at tone group t:

.. code-block:: text

   re = sum over a of (hI*wI - hQ*wQ)          exact, 19-bit signed
   im = sum over a of (hI*wQ + hQ*wI)          exact, 19-bit signed
   I  = sat12((re + 32) >>> 6)                 >>> is arithmetic, so ties go toward +inf
   Q  = sat12((im + 32) >>> 6)                 sat12 clamps to [-2048, 2047]
   e  = I*I + Q*Q                              unsigned, below 2^23
   acc[k][c][s] = sat32(sum of e over t = first_k .. last_k)
   sum[k][c]    = sat32(acc[k][c][0] + acc[k][c][1])

The product is a plain complex product with no conjugate. S is ``sum[0][c]``
and Ik is ``sum[k][c]`` for an active neighbour k. The reference model
(``model/srp_model.py``) computes the same values bit for bit.

Bounds
------

Each byte is a signed 8-bit value from -128 to 127, so one term hI*wI - hQ*wQ
lies within plus or minus 32,640 and one term hI*wQ + hQ*wI lies between
-32,512 and +32,768.

.. list-table:: Ranges of the intermediate values
   :header-rows: 1

   * - Value
     - Range
     - Note
   * - re
     - -130,560 to +130,560
     - fits 19 bits
   * - im
     - -130,048 to +131,072
     - +131,072 only when all bytes are -128
   * - I
     - -2,040 to +2,040
     - 12-bit saturation never engages
   * - Q
     - -2,032 to +2,047
     - 2,048 saturates to 2,047 for the all -128 pattern only, and otherwise
       Q is at most 2,046
   * - e
     - at most 2,040^2 + 2,047^2 = 8,351,809
     - below 2^23
   * - One stream over 256 tone groups
     - at most 2,138,063,104
     - below 2^31, so the accumulator never saturates
   * - Two streams combined
     - at most 4,276,126,208
     - below 2^32 - 1, so the combining add never saturates

The accumulator and the combining add are still built as saturating adds. Their
saturation arms cannot be reached, and coverage excludes only these two arms
with the bounds above as the reason. The 12-bit saturation of Q is reachable
and stays in coverage.

Worked example
--------------

Take the station row ``0x000140400580DB64`` and the stream word
``0x22D407FDEC80805A``:

.. list-table:: One tone group
   :header-rows: 1

   * - Antenna
     - h (hI, hQ)
     - w (wI, wQ)
     - hI*wI - hQ*wQ
     - hI*wQ + hQ*wI
   * - 0
     - (100, -37)
     - (90, -128)
     - 4,264
     - -16,130
   * - 1
     - (-128, 5)
     - (-128, -20)
     - 16,484
     - 1,920
   * - 2
     - (64, 64)
     - (-3, 7)
     - -640
     - 256
   * - 3
     - (1, 0)
     - (-44, 34)
     - -44
     - 34

The sums are re = 20,064 and im = -13,920. Both are 32 modulo 64, so both
are ties and round toward plus infinity. I = 20,096 >>> 6 = 314 (313.5 rounds
up) and Q = -13,888 >>> 6 = -217 (-217.5 rounds up). The energy is
e = 314^2 + 217^2 = 145,685. A few more cases: re = 32 gives 1, re = -32
gives 0, re = 96 gives 2, re = -96 gives -1 and re = -33 gives -1.

When all bytes of the row and the stream are -128, re = 0 and im = 131,072, so
I = 0 and Q saturates to 2,047. The energy is 4,190,209, one stream sums to
1,072,693,504 over 256 tone groups, and the candidate sum is 2,145,387,008. The
test case ``all_min`` uses this pattern.

Power control and selection
===========================

Power control runs for a candidate as soon as its five sums are final, while
the next candidate group is projected. The power table is a 64-entry ROM
(``srp_power_table``, generated by ``model/make_power_table.py``):

.. code-block:: text

   LIN[p] = floor(65535 * 10^((p - 63)/20) + 0.5),   p = 0 .. 63

Code 63 is full power (65,535) and each step down is 0.5 dB, so LIN[0] is 46.
LIN[43] is 6,553.5 before rounding and becomes 6,554, so the table is
generated with integer arithmetic rather than floating point.

The search is a six-step bisection from the top bit down. Starting from p = 0,
for b = 5 down to 0 the trial code p | 2^b passes when
``LIN[trial] * Ik <= LIMITk * 2^16`` holds for every active neighbour k, and a
passing trial becomes p. With no active neighbour all trials pass and p is
63. The final code is then checked once more:

.. code-block:: text

   feasible = (LIN[p] * Ik <= LIMITk * 2^16 for every active k)
              and (LIN[p] * S >= THRESH * 2^16)

Both comparisons pass on equality. The repeated limit check matters when no
trial passes, because the search then ends at code 0 untested. For example,
with I1 = 65,536 every trial fails, and code 0 is feasible for LIMIT1 = 46
(equality) but not for 45. The comparisons are 48 bits wide, and one 16x32
multiplier serves all of them (see `Power control pipeline`_). When two
candidates finish projection together (four lanes), the lower index is
evaluated first.

Among the active feasible candidates, the one with the largest score
``LIN[p] * S`` is chosen, and a tie goes to the lower index. If none is
feasible, the status is "none feasible" and the chosen candidate and code are
returned as 0. The result word also carries the feasible bit of every
candidate as a mask, so the MAC can fall back to another feasible candidate
without reading the records.

As an example, take one active neighbour with I1 = 1,000,000 and LIMIT1 =
200,000, so the limit side is 13,107,200,000.

.. list-table:: Bisection example
   :header-rows: 1

   * - Trial
     - LIN[trial]
     - LIN[trial] x I1
     - Passes
     - p after
   * - 32
     - 1,847
     - 1,847,000,000
     - yes
     - 32
   * - 48
     - 11,654
     - 11,654,000,000
     - yes
     - 48
   * - 56
     - 29,273
     - 29,273,000,000
     - no
     - 48
   * - 52
     - 18,470
     - 18,470,000,000
     - no
     - 48
   * - 50
     - 14,671
     - 14,671,000,000
     - no
     - 48
   * - 49
     - 13,076
     - 13,076,000,000
     - yes
     - 49

With S = 3,000,000 the score is 13,076 x 3,000,000 = 39,228,000,000, so the
candidate is feasible for any THRESH up to 598,571. After reset, all limits are
0xFFFFFFFF and THRESH is 0, so all candidates are feasible at code 63 and the
largest S wins.

Power control pipeline
----------------------

A trial goes from its issue to the compare in five cycles:

.. list-table:: Power control pipeline
   :header-rows: 1

   * - Cycle after issue
     - Register loaded at the end of the cycle
     - Logic before it
   * - 0
     - operands (``operand_lin``, ``operand_value``)
     - trial code, power table, selection of the sum
   * - 1
     - two rows (``rows_sum``)
     - 16 partial products, six carry-save levels
   * - 2
     - block sums (``low_sum``, ``block_sum``)
     - 12-bit adds, each block above the lowest for carry-in 0 and for 1
   * - 3
     - product and bound (``product``, ``bound_value``)
     - block carries select the sums, limit or threshold selected by slot
   * - 4
     - search code or violation flag
     - 48-bit compare

The four bisections are interleaved in rounds of five steps, one step for each
of neighbours 0 to 3 and one for the signal. A trial is compared in the step
just before that neighbour's turn in the next round, so each trial starts from
the code that the last one left. The signal step stays idle during the six
trial rounds. The smallest search code is taken at the end of round 6, round 7
issues the four limit checks and the signal check, and the last step of round
8 selects. A candidate therefore takes 46 cycles from ``start`` to ``done``,
where release 1.2 took 38 with one stage fewer and rounds of four steps.

For the 1.25 GHz grade we timed these paths on the synthesized netlist at SS
and 800 ps, with every data cell LVT and no wire (``scripts/grade_paths.tcl``
with ``GRADE_NO_WIRE`` and ``GRADE_FLAVOUR=L``). A path needs at least +60 ps
there to leave room for the routed wire.

.. list-table:: Worst power control paths, logic alone at SS and 800 ps
   :header-rows: 1

   * - Path
     - 1.2 (ps)
     - 2.0 (ps)
   * - issue to the operands
     - +251.0
     - +242.6
   * - operands to the two rows (carry-save tree)
     - +159.9
     - +138.6
   * - two rows to the product (one 48-bit add in 1.2)
     - -39.7
     - +214.6 to the block sums
   * - product to the search code (compare and update)
     - +62.0
     - +175.8
   * - search codes to the code (smallest of four)
     - +91.4
     - +144.7
   * - best score to the best candidate (selection)
     - +216.3
     - +203.9

Three changes follow from these figures. The 48-bit add (``rows_sum`` to
``product[44]``, -39.7 ps) became the carry-select adder of cycles 2 and 3.
Synthesis builds much of a wide add as a ripple chain, and a trial with 24-bit
halves still left -6.1 ps, while a 12-bit block fits even as a ripple chain.
The compare and update (``product_slot`` to ``search_code``, +62.0 ps) spent
190 ps in buffers for the fan-out of the slot to the bound multiplexer, and it
failed by 52.0 ps in the routed 1.2 database before leakage recovery. The
bound and the decoded check now come from registers of cycle 3. The smallest
search code was a chain of three compares (``search_code`` to ``code``,
+91.4 ps, and +7.5 ps in the final 1.2 database with every cell swapped to
LVT), and it is now a tree of two.

The carry-save tree keeps its cycle. It failed in the final 1.2 database
(-63.5 ps) only with the RVT cells of leakage recovery, and with every cell
swapped to LVT it has +84.7 ps there.

Pipeline
========

The pipeline runs from the tone-group address to the accumulator in ten
cycles, which is the bound. Release 1.2 needed nine at 889 ps and kept the
tenth in reserve. The 1.25 GHz grade uses it, because lane stages 6 and 8 did
not fit 800 ps (see `Stage budget at 1.25 GHz`_): the add of the energy's two
rows leaves cycle 8 and takes cycle 9, and the accumulator follows in cycle
10. No stage holds both a carry-propagate add and a multiplier array.

.. list-table:: Pipeline
   :header-rows: 1

   * - Cycle
     - Register loaded at the end of the cycle
     - Logic and wire before it
   * - 0
     - tone-group address and chip enables, beside each SRAM
     - sequencer count and compare, wire from the north centre to the macro row
   * - 1
     - SRAM read (address taken by the macro)
     - short wire in the channel, 50 ps SRAM setup with the 10% derate
   * - 2
     - read data captured beside the SRAM pins
     - 218 ps SRAM clock to data with the 10% derate, short wire
   * - 3
     - station row and candidate words at the entry of the lane field
     - station and candidate selection, wire from the channels
   * - 4
     - per-lane operand copies
     - broadcast fan-out
   * - 5
     - each product pair reduced to two rows
     - 8x8 partial products, six carry-save levels
   * - 6
     - bits 11:6 of the rounded I and Q sums with the carry out of bit 11,
       and bits 18:12 still as two rows
     - eight rows plus the rounding constant 32 reduced to two (four levels),
       12-bit add
   * - 7
     - I and Q, saturated to 12 bits
     - 7-bit add with the carry, saturation
   * - 8
     - I*I + Q*Q as two rows
     - squarer partial products, fifteen rows reduced to two (six levels)
   * - 9
     - the energy I*I + Q*Q
     - 24-bit add of the two rows
   * - 10
     - the 32-bit sum, one per lane
     - one-cycle 32-bit saturating add, with the restart

The SRAM delays come from the typical-only macro model and are estimates.

The rounding shift drops bits 5:0 of the sums, so cycle 6 keeps only their
carry. It adds the low twelve bits of the two rows and registers bits 11:6
with the carry out of bit 11, and cycle 7 adds bits 18:12 with that carry.

The two rows of cycle 8 sum to the energy modulo 2^24, and the energy is at
most 2^23, so cycle 9 adds them in 24 bits. The accumulator in cycle 10 is a
one-cycle 32-bit saturating add: each edge adds the energy to the sum, or to 0
at a pass start, and a result above 2^32 - 1 loads 0xFFFFFFFF. Since the energy
is below 2^24, bits 31:24 take only the carry out of bit 23, and the sum
saturates when that carry meets a high byte of all ones. A saturated sum stays
at 0xFFFFFFFF, since a later energy either carries again or is 0. A sum
follows its last energy term by one cycle, which the lane's unit bench checks.

The stream combine in ``u_collect`` is split at bit 16. It
adds the low halves of the two stream sums and registers their carry, and
one cycle later it adds the high halves and saturates. The records take a
pass's totals three edges after the lanes load their sums, against two in
release 1.2.

The station row copies of cycle 4 are identical in every lane, and synthesis
merges identical registers unless told otherwise. Merged, one register drives
the partial products of all lanes, about 128 gates spread over the lane
field, which is the start of the one lane path that missed setup in the first
full sign-off run (stage 4 to 5, -2.2 ps at SS). The lane RTL therefore marks
the row copy ``keep``, so each lane has its own.

Stage budget at 1.25 GHz
------------------------

The time available for logic and wire in one stage at SS follows from the
period and the flop:

.. code-block:: text

                                            1.125 GHz   1.25 GHz
   period                                   889 ps      800 ps
   setup uncertainty                        -27         -27
   setup of SDFHx1 (LVT, SS)                -25         -25
                                            ---         ---
   clock-to-Q, logic and wire               837         748
   5% late derate on the data path          797         712
   clock-to-Q of SDFHx1 (LVT, SS)           -75         -75
                                            ---         ---
   available for logic and wire             about 720   about 637

Placement and wire only add to a path, so a path whose logic alone does not
fit 637 ps with LVT cells is cut in the RTL. We time the synthesized netlist
at SS and 800 ps with every data cell swapped to LVT and no wire
(``scripts/grade_paths.tcl`` with ``GRADE_NO_WIRE=1`` and ``GRADE_FLAVOUR=L``,
tabulated by ``scripts/grade_table.py``), and aim for at least 60 ps of
slack in every stage, which the routed design needs for its wire. The table
gives the worst slack of each lane stage and of the stream combine, for the
1.2 RTL and for the ten-cycle pipeline, each synthesized by ``make synth``
with the 800 ps flow settings. Synthesis moves these figures by a few tens of
ps from one RTL change to the next.

.. list-table:: Worst logic-alone slack at SS, 800 ps, LVT (ps)
   :header-rows: 1

   * - Stage
     - 1.2
     - Now
     - Change
   * - 5
     - +166.1
     - +193.3
     - none
   * - 6
     - -48.7, from ``stage5_real`` to ``stage6_real``
     - +97.3
     - the 19-bit add keeps only its low twelve bits
   * - 7
     - +193.6
     - +326.4
     - takes the high seven bits of the add, and the squarer moves to cycle 8
   * - 8
     - -132.4, from ``stage7_square`` to ``stage8_energy``
     - +179.8
     - the squarer rows are reduced to two in one tree and not added
   * - 9
     - -67.8, from ``sum[0]`` to ``sum[19]`` (the accumulator)
     - +124.3
     - the add of the energy's two rows
   * - 10
     - none
     - +114.0
     - the accumulator, a one-cycle 32-bit saturating add as in 1.2
   * - stream combine
     - -30.1, from the lane sum to ``store_value``
     - +88.6
     - split over two cycles

The accumulator was stage 9 in 1.2, and 1.2's netlist, synthesized for
889 ps, failed there by 67.8 ps. The one-cycle add synthesized with the 800 ps
settings fits with 114.0 ps.

Decision time
=============

A decision's length in cycles is counted from the trigger handshake edge to
the first cycle with ``res_valid`` high. The bound is 10,240/``LANES`` + 300
cycles, and the MAC's budget of 10 us is 11,248 cycles. At two lanes the bound
is 5,420 cycles, or 4.8 us.

.. list-table:: Expected overhead at two lanes, all stations and candidates active, full ranges
   :header-rows: 1

   * - Step
     - Cycles
   * - Acceptance to the first address (shadows, rejection check, gates open)
     - 2
   * - Address to accumulator for the last tone group (cycles 0 to 10)
     - 10
   * - Pass total and stream combine
     - 3
   * - Power control of the last candidate
     - 48
   * - Selection and result register
     - 2
   * - Overhead
     - 65

The overhead is an estimate. With four lanes the last group holds two
candidates and power control runs twice at the end. When the ranges are so
short that power control of one candidate is still busy as the next
candidate's sums arrive, all four evaluations can fall after the projection,
which comes to about 210 cycles of overhead. The bench measures the longest
decision of its runs, which is 2,673 cycles at four lanes against the
bound of 2,860 (2,655 in release 1.2).

Concurrency, errors and resets
==============================

The cycle-level rules are given in :doc:`interface`. This section describes
how the design meets them.

Normal operation
----------------

Snapshot and candidate packets are loaded between decisions. Each memory has a
loaded bit, which clears when a packet's first beat is taken and sets when the
write of beat 256 is committed. A trigger is accepted when the block is idle.
At the acceptance edge the sequencer copies the limits, threshold and ranges
into shadow registers in the ``clk`` domain and checks the trigger. A decision
then runs on the shadows alone, so a register write or a ``clk_csr`` reset
during it changes nothing. The result stays on ``res_data`` until the MAC
takes it, and the block accepts the next trigger in the following cycle.

A trigger is rejected, with no projection, when its candidate mask is empty,
when a memory that it names is not loaded, or when a station that takes part
has a first tone group above its last. The MAC still gets a result word, with
status "rejected".

Streams during a decision
-------------------------

The trigger wins over the streams. Stream traffic never holds ``trig_ready``
low, so a packet that stops without its ``tlast`` cannot stall the MAC. A beat
taken on the edge that accepts a trigger waits in the ingress register, and the
stream's ``tready`` is low from the next cycle until the decision ends. Beats
taken before the acceptance edge are still written during the decision. They
belong to a memory with an open packet, which the decision cannot name.

The loaded-bit rules close three hazards:

* A first beat clears the memory's loaded bit on the edge that takes it, also
  when the beat waits behind a decision. A trigger that waits at the MAC during
  that decision, and names the memory, is therefore rejected rather than
  reading a memory that is about to be overwritten.
* A first beat to the same memory in the two cycles after a packet's last beat
  cancels the pending set. Back-to-back packets therefore cannot leave the bit set
  while the second packet is written.
* The bit sets only when the write of beat 256 is committed, so the last tone
  group is in the SRAM before any trigger can see the memory loaded.

Errors
------

An early ``tlast``, a missing ``tlast`` or a snapshot ``tdest`` above 4 sets a
sticky bit in ``ERRORS`` and leaves the memory not loaded. A missing ``tlast``
makes the ingress drop beats until a ``tlast`` arrives, and an out-of-range
packet is dropped whole. The error bits and the loaded bits live in the ``clk``
domain. A write-one-to-clear from the register file reaches them as a strobe of
one ``clk`` cycle, and a set in the same cycle wins.

Results during a decision
-------------------------

The per-candidate records are updated in place. The acceptance of a decision
that is not rejected clears all four records, and each sum, code and feasible
bit is written as soon as it is known. Software that reads records can
therefore meet a decision half done. ``STATUS`` holds a busy bit and a
decision count for this, and software reads ``STATUS`` before and after a set
of record reads and discards the set if busy was seen or the count moved.
The feasible mask in ``LAST`` needs no such care, because ``LAST`` takes the
whole result word at the handshake.

Resets
------

Each domain has a synchronous, active-low reset, aligned to its clock at
the ports: ``rst_n`` for ``clk`` and ``rst_csr_n`` for ``clk_csr``. No flop has
an asynchronous reset, because no ASAP7 scan flop has one.

``rst_n`` clears the sequencer, ingress, pipeline valid bits, power control,
result port, loaded bits, error bits, records, ``LAST``, busy and the decision
count. SRAM contents and the writable configuration stay. ``rst_csr_n`` returns
only the writable configuration and the AXI4-Lite handshakes to reset, and the
``clk`` domain runs on.

Each reset is registered once at its port, and the logic takes that
registered copy (``core_rst_n`` on ``clk``, ``csr_rst_n`` on ``clk_csr``)
through a buffered tree. ``rst_n`` arrives 320 ps into the cycle, which leaves
too little time for a net of several thousand loads, while the copy starts at
a flop and has the whole cycle. The logic therefore enters and leaves reset
one edge after the port. We say that a reset is in force at the edges at
which its copy is low. When ``rst_n`` is sampled low at edges k to m-1, it is
in force at edges k+1 to m, and 16 cycles at the port still give 16 reset
edges.

A few registers sample the port itself, one edge ahead of the logic that they
guard:

* the ready and valid outputs ``trig_ready``, ``snap_tready``, ``cand_tready``
  and ``res_valid`` on ``rst_n``,
* the AXI4-Lite handshake outputs ``csr_awready``, ``csr_wready``,
  ``csr_bvalid``, ``csr_arready`` and ``csr_rvalid`` on ``rst_csr_n``,
* the enable registers of the six root clock gates on ``clk`` (the ingress
  gate of each stream, SRAM, lane, power and control), which are forced to 1
  on ``rst_n``, and the enable register of the ``clk_csr`` gate, which is
  forced to 1 on ``rst_csr_n``. Each gate then passes edges k+1 to m, or the
  ``clk_csr`` edges at which ``csr_rst_n`` is in force, which are exactly the
  edges at which the flops behind it are reset. The ``clk_csr`` gate's flops
  are the two response flags, which sample the port and are reset from K on,
  so that gate also takes the ``rst_csr_n`` port itself in its enable and
  passes K from any start state. Registers that take
  ``core_rst_n`` are never behind a local gate from synthesis, because
  synthesis gates no bank that has a reset, so each of them sees every edge
  that its root gate passes. The two ingress data gates are not forced,
  since their banks have no reset.

The four hand-written bank gates (trigger, result, write and read) take the
registered copy instead, ORed with their handshake. Their enable is not
registered, so the copy opens them for the same edges as the forced root
gates.

A ready that sampled the copy would still be high in the cycle that ends at
k+1, and could accept a transfer on the first edge at which its logic is
cleared. Sampled from the port, it is low in every cycle that ends at an edge
where its logic is in reset. A transfer can still complete at edge k, because
its ready was set one edge earlier. The logic runs normally at k and takes
it, and at k+1 the transfer is cleared with the rest of the state. A trigger
taken at k is therefore abandoned with no result, like a decision in
progress, and a beat taken at k is dropped with its packet.

``trig_ready`` also falls with ``rst_csr_n``, because a trigger copies the
configuration. Its flop is on ``clk`` and cannot sample the ``rst_csr_n`` port
(800 ps into a cycle of 889 ps), so it samples ``csr_rst_n``. That copy falls
at the first ``clk_csr`` edge K that samples the port low, and the
configuration is first reset at the next ``clk_csr`` edge K+2. The
``trig_ready`` flop sees the copy at K+1, so no trigger is taken at K+2 to
M+1, where M is the first ``clk_csr`` edge that samples the port high. A
trigger taken at K+1 copies the configuration as it stood before the reset.

The read multiplexer returns 0, the reset value, for every ``clk``-domain
field while ``core_rst_n`` is low. Without that, a read taken at edge k+1 would
return the values from before the reset.

In the following example ``rst_n`` is low for its minimum of 16 cycles and is
sampled low at edges 10 to 25. The readies are shown in the cycle after the
edge.

.. list-table:: ``rst_n`` sampled low at edges 10 to 25
   :header-rows: 1

   * - Edge
     - ``rst_n`` sampled
     - ``trig_ready``, stream ``tready``, ``res_valid``
     - Root gate enables
     - Logic at the edge
   * - 9
     - 1
     - as in operation
     - as in operation
     - runs
   * - 10
     - 0
     - 0
     - 1
     - runs, and takes a transfer whose ready was high in the cycle before
   * - 11
     - 0
     - 0
     - 1
     - cleared, and no transfer completes
   * - 12 to 25
     - 0
     - 0
     - 1
     - held in reset
   * - 26
     - 1
     - ``trig_ready`` 1, ``tready`` 1 if ``tvalid`` was high, ``res_valid`` 0
     - as in operation
     - cleared for the last time
   * - 27
     - 1
     - as in operation
     - as in operation
     - runs, and takes the first trigger or beat

Reads of ``clk`` fields taken at ``clk_csr`` edges from 11 to 26 return 0.

For ``rst_csr_n``, take the ``clk_csr`` edges on the even ``clk`` edges and
``rst_csr_n`` low for its minimum of 4 ``clk_csr`` cycles, sampled low at
edges 40, 42, 44 and 46.

.. list-table:: ``rst_csr_n`` sampled low at ``clk_csr`` edges 40 to 46
   :header-rows: 1

   * - ``clk`` edge
     - ``rst_csr_n`` sampled
     - AXI4-Lite handshakes
     - ``trig_ready``
     - Configuration at the edge
   * - 40
     - 0
     - a transfer whose ready was high completes, then all 0
     - unchanged
     - runs, and takes a write completing here
   * - 41
     -
     - 0
     - a trigger can be taken here, then 0
     - holds
   * - 42 to 46
     - 0
     - 0
     - 0
     - reset
   * - 48
     - 1
     - readies may rise
     - 0
     - reset for the last time
   * - 49
     -
     - as in operation
     - 1 unless ``rst_n`` is sampled low at 49 or a decision runs
     - holds
   * - 50
     - 1
     - the first transfer can complete
     - the first trigger can be taken
     - runs

A write taken at edge 40 changes its register at 40, and a trigger taken at 41
sees it. The configuration is then reset at 42, and the write's B response is
dropped because ``csr_bvalid`` is cleared from the port. A write-one-to-clear
of ``ERRORS`` taken at 40 still clears its bits at 41, since the ``clk``
domain is not reset.

The minimum lengths in :doc:`interface` (16 ``clk`` cycles and 4 ``clk_csr``
cycles) come from the longest chain that each reset must clear. Under
``rst_n`` the copy and the root gate enables change at edge k, the flops are
cleared at k+1, the SRAM port enables follow their cleared sources at k+2,
the read capture enables at k+3 and the captured data at k+4. Four edges at
the port therefore suffice. Under ``rst_csr_n`` the handshake flops and the copy change at K, the
configuration at K+2 and ``trig_ready`` at K+1, so two ``clk_csr`` cycles
suffice. Both minimums leave at least twice what is needed, from any start
state.

Clocking
========

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Drives
   * - ``clk``
     - ``clk``
     - 889 ps (1.125 GHz)
     - everything except the AXI4-Lite slave and the writable configuration
   * - ``clk_csr``
     - ``clk_csr``
     - 1,778 ps (562.5 MHz)
     - the AXI4-Lite slave and the writable configuration

``clk_csr`` is divided from ``clk`` by the chip's clock controller and enters
on its own port, so the block receives both the clock and its phase at the
boundary. The SDC declares it as a generated clock of ``clk`` (divide by 2,
source ``clk``), and the two domains form one synchronous family with no
synchronizer. The chip must deliver each ``clk_csr`` edge within 50 ps of its
``clk`` edge at our ports, either way. The SDC adds that window to the clock
uncertainty of every path between the two clocks (77 ps for setup, 58 ps for
hold), so setup at SS and hold at FF are closed against both ends of the
window. A source latency on ``clk_csr`` would model the same offset, but it
would also replace the latency that the tree gives ``clk_csr``. The ``clk_csr`` tree is
balanced to the ``clk`` leaves, so the roughly 700 register-file bits that
cross in either direction need few hold buffers.

The insertion delay of ``clk`` is at most 350 ps at SS, measured by a project
script. Port budgets count from the mean clock arrival at the registers, so the
registers on port paths are kept close to that mean, where sign-off's clock
check holds them.

Mode ``shift`` is scan shift at 250 MHz (4 ns), with ``scan_en`` held at 1 and
the same test clock on both clock ports.

Clock gating
------------

The block is idle nearly all the time, since triggers arrive a few times per
millisecond, and the clock tree then dominates its power. Idle standard-cell
power must stay under 15% of full-load power, and release 1.2 aims at half of
1.1's (see `Release 1.2`_). Only a small wake set therefore stays on the
free-running ``clk`` and ``clk_csr``. Every other register sits behind a root
gate under the clock entry, whose registered enable is computed a cycle ahead,
or behind a bank gate that passes only the edge of its port handshake and the
edges of its domain's reset. The clock ports are at the centre of the north
edge, and the root gates sit together just under them.

Root gates are ``srp_clock_gate`` (an ICGx2 inside, so the flow finds them as
the only ICGx2 cells). Hand-written bank gates are ``srp_bank_gate`` (ICGx1),
which the flow treats like the bank gates of synthesis. Every gate is an ASAP7
ICG with its test pin on ``scan_en``, and every instance is at the top level,
so its flat name starts with the instance name.

.. list-table:: Root clock gates
   :header-rows: 1

   * - Instance
     - Clock
     - Group
     - Enable register
     - Passes
   * - ``u_snap_gate``, ``u_cand_gate``
     - ``clk``
     - ingress packet state of each stream
     - ``gate_open`` of the ingress, forced on ``rst_n``
     - while a beat can be taken on the next edge or one waits
   * - ``u_snap_data_gate``, ``u_cand_data_gate``
     - ``clk``
     - ingress data bank of each stream
     - the stream's ``tready`` register, not forced
     - every edge that ends a cycle with ``tready`` high
   * - ``u_sram_gate``
     - ``clk``
     - SRAMs and their port registers
     - ``sram_open``, forced on ``rst_n``
     - while a beat is taken or waits to be written, or a read stage is valid
   * - ``u_lane_gate``
     - ``clk``
     - operand entry, lanes and accumulators
     - ``lane_open``, forced on ``rst_n``
     - while a projection is about to start or runs, or the lane pipeline has
       not drained
   * - ``u_power_gate``
     - ``clk``
     - power control and selection
     - ``power_open``, forced on ``rst_n``
     - from the start of an accepted decision until power control has finished
       with its last candidate
   * - ``u_control_gate``
     - ``clk``
     - sequencer state, schedule and power queue, the records and stream
       combine (``u_collect``), ``res_data``
     - ``control_clock_enable``, from ``trig_valid`` and ``trig_ready`` or
       busy, forced on ``rst_n``
     - edges a+1 to r+1 of every decision, and k+1 to m
   * - ``u_csr_gate``
     - ``clk_csr``
     - the B and R response flags (``csr_bvalid``, ``csr_rvalid``)
     - ``csr_clock_enable``, from ``csr_awvalid`` and ``csr_wvalid``,
       ``csr_arvalid`` and a pending response, forced on ``rst_csr_n``,
       ORed with the inverted ``rst_csr_n`` port
     - from the acceptance edge T until the ``clk_csr`` edge after the
       response handshake, and K to M

The control gate opens on the edge after the trigger acceptance edge a,
because its enable samples ``trig_valid`` with ``trig_ready`` at a, and busy
holds it open until the result handshake r, so it passes a+1 to r+1. The
sequencer's rejection check, which 1.1 made in a state of its own, is now made
in the idle state at a+1 with busy set, which is the first edge that the gate
passes. The records and the stream combine follow the lane field and end
before the result, and the drain count of the lane gate ends long before r.

``res_data`` and the records are behind the control gate, which passes every
edge of the decision, so they keep their own load conditions as feedback
multiplexers (design review I4). ``res_data`` loads only in the cycle that
sends the result and resets with priority over that condition, so synthesis
adds no gate to it, it shows 0 from k+1 and it does not change before
``res_valid`` rises. The records keep their clear at a+3 and their writes as
each sum and code is known.

The slave raises its readies at the ``clk_csr`` edge E that first sees both
write valids, or the read valid, and takes the transfer at T = E+1. The
``clk_csr`` gate's enable samples the same valids at E, so the gate passes T.
It stays open while a response is pending
and for one edge after it clears. The two response flags sample the
``rst_csr_n`` port and must be 0 from the cycle after K from any start state,
as power-up or scan shift leaves it. The enable register is forced only at K
itself, so the gate's enable is that register ORed with the inverted
``rst_csr_n`` port, which is low through the low phase before K. The gate
therefore passes K to M, and an idle slave has nothing to clear.

.. list-table:: Bank clock gates
   :header-rows: 1

   * - Instance
     - Clock
     - Registers
     - Enable
     - Passes
   * - ``u_trigger_gate``
     - ``clk``
     - ``trig_data`` capture (tag and masks), the copies of the loaded bits,
       and the shadows of ``LIMITk``, ``THRESH`` and ``RANGEk`` (265 bits)
     - ``trig_valid & trig_ready``, or ``core_rst_n`` low
     - a, and k+1 to m
   * - ``u_result_gate``
     - ``clk``
     - ``LAST`` and the ``STATUS`` decision count (40 bits)
     - ``res_valid & res_ready``, or ``core_rst_n`` low
     - r, and k+1 to m
   * - ``u_write_gate``
     - ``clk_csr``
     - ``LIMITk``, ``THRESH``, ``RANGEk``, and the toggle and mask of an
       ``ERRORS`` clear (246 bits)
     - write acceptance, or ``csr_rst_n`` low
     - the write acceptance edge T, and K+2 to M
   * - ``u_read_gate``
     - ``clk_csr``
     - read data and its reset mask flag (33 bits)
     - read acceptance, or ``csr_rst_n`` low
     - the read acceptance edge T, and K+2 to M

These registers load on a port handshake edge, which nothing announces a
cycle ahead, so a root gate's registered enable would open one edge late. The
handshake itself is the enable of a local gate, which then passes exactly the
load edge, and the registers load on every edge that they see. A reset comes
with no handshake, and the readies are low while it is in force. A gate that
took the handshake alone would pass no edge during a reset in idle, so
``LAST`` would keep the last result word after ``rst_n`` instead of 0, and
``LIMITk`` would keep its written value after ``rst_csr_n`` instead of
0xFFFFFFFF. Synthesis never gates a bank that has a reset, so nothing would
add that term, and each hand-written gate takes its domain's registered reset
beside the handshake (design review I3). The trigger shadows have no reset.
Their gate takes the reset term to keep the rule that every gate passes the
edges at which its domain is reset, and the next acceptance loads them again.
In idle only the clock pins of these four gates toggle.

The wake set holds the registers whose state must change on an edge that
nothing announces a cycle ahead. The counts below are bits in the RTL.

.. list-table:: Wake set, on the free-running clocks
   :header-rows: 1

   * - Group
     - Clock
     - Registers
     - Bits
   * - Registered resets
     - ``clk``, ``clk_csr``
     - ``core_rst_n``, ``csr_rst_n``
     - 2
   * - Trigger and result ports
     - ``clk``
     - ``trig_ready``, ``res_valid``
     - 2
   * - Stream ports
     - ``clk``
     - ``tready`` and ``in_packet`` of each stream
     - 4
   * - AXI4-Lite port
     - ``clk_csr``
     - the write ready (``csr_awready``, ``csr_wready``) and the read ready
       (``csr_arready``)
     - 2
   * - Root gate enables
     - ``clk``
     - ``gate_open`` of each ingress, ``sram_open``, ``lane_open``,
       ``power_open``, ``control_open``, and ``sram_active_last``, which holds
       the SRAM gate open for the edge after a write
     - 7
   * - Root gate enable
     - ``clk_csr``
     - ``csr_clock_enable``
     - 1
   * - Status bits that the register file reads
     - ``clk``
     - ``ERRORS`` (5) and ``clear_seen`` (1), the loaded bits (9) and their
       pending sets (9), busy (1)
     - 25
   * - Stream error flags
     - ``clk``
     - early ``tlast``, missing ``tlast`` and ``tdest`` out of range, for each
       stream
     - 6

That is 45 bits on ``clk`` and 4 on ``clk_csr``, against 805 free-running
``clk`` registers and 284 ``clk_csr`` registers in 1.1. The candidate
stream's ``tdest`` flag is constant 0 and unused, since every ``cand_tdest``
is in range, and synthesis removes it. The register file's ``clk`` bits stay
free-running because a write or an error changes them in idle. A
write-one-to-clear behind the control gate would wait for the next trigger and
then also clear an error set after the write, and ``ERRORS`` on ``clk_csr``
would lose ``clk`` error sets on every other edge (design review I5 and R4).

Register banks with an enable also get local gates from synthesis, except
under the SRAM, lane and power root gates and in the ingress data banks. Each
ingress data bank loads exactly when ``tready`` is high, and ``tready`` is a
register, so it serves as the enable of a root gate of its own, and the bank
needs no enable below it. Only the small packet counters of each stream (14
and 13 flops) keep a local gate under the ingress gate. That branch reaches
farthest, across the macro row, and a second gate at its end sets the depth of
the whole tree. The SRAM port registers therefore load on every edge of the
gated clock, and the read capture registers take the read data masked to 0
outside the cycle after a read, so no register of that group sits behind two
gates. The macro ignores its address and data while its enable is low, and
the mask also keeps the kit model's unknown read data out of the lane field.
The SRAM clock pins hang on the register tree, not on a separate macro tree.

Without enables, the write-data registers of the memories of one stream load
the same data on the same clock, and synthesis merges them into one bank per
stream (64 and 128 flops), which drives the data pins of all the memories of
that stream. The cost is clock power in the SRAM channels while the group is
open, since every port and capture register of the nine memories is then
clocked. In idle the root gate is closed and nothing in the group toggles.

The lane and power groups follow the same rule, because once the SRAM group
lost its nested gates, the lane branch became the deepest. The lane-field entry
registers, lane stages 4 to 8 and the operand, row, block-sum and product
stages of the power multiplier load on every edge of their gated clock, and
their contents count only while the stage's valid bit is set. The lane squares
and the first flag are masked to 0 while stage 6 is empty, so an empty stage 8
adds 0 and the accumulator keeps its sum without an enable. The power score
follows the product on every edge, since the signal check's product is valid
in the step just before selection. The best candidate and its valid bit must
hold across candidates, and with the power unit's control registers 99 flops
there keep an enable. ``flow/synth.tcl`` unmaps the enable of every flop
clocked from the lane and power root gates before ``clockgate``, so synthesis
keeps feedback multiplexers there instead of a second gate, and it stops if a
gate from ``clockgate`` still hangs below either root gate.

A registered enable opens its gate one edge after the condition is seen. Each
condition is therefore computed one cycle ahead from the valid bits upstream of
its group, and stays true until the group's pipeline has drained. A
stream's ``tready`` rises only on an edge that the ingress gate passes.

Several enables need a port one edge ahead: ``rst_n`` for the edges after a
reset, ``tvalid`` for a beat, ``trig_valid`` with ``trig_ready`` for the
control gate, and ``csr_awvalid``, ``csr_wvalid`` and ``csr_arvalid`` for the
``clk_csr`` gate. A register fed by a port must be clocked within 44.45 ps of
the mean arrival, where sign-off's port skew check holds it (the mean was
270.2 ps for ``clk`` at SS in 1.1, see :doc:`integration`). An enable register
beside its gate, near the root, would miss that by about 200 ps at every
corner, and dropping the port term would open each gate one edge late, so that
after ``rst_n`` in idle ``res_data`` would still show the old word at k+1.
Every root gate enable register is therefore a port register, placed and
clocked with the wake set (design review I1). The enable logic ahead of it
runs from group flops to a register at about the same arrival and has a whole
cycle. The path from the register to its gate's enable pin, whose clock is
about 250 ps earlier at the clock entry, is the tight one:

.. code-block:: text

   period                                        889 ps
   gate clock about 250 ps ahead of the launch  -250
   setup uncertainty                             -27
   clock-to-Q                                    -75
                                                 ---
                                                 537 ps, or about 510 ps after the 5% data derate

What remains after the gate's own enable setup, about 480 ps, covers the
wire from each enable register near its port to the clock entry.

Clock tree
----------

The tree is built by the flow's tree builder between two hook scripts.
``flow/cts.tcl`` sizes the root gates (the nine ICGx2 cells) to ICGx5 and
every other gate to ICGx3, places every gate that hangs straight on a clock
port's net in a row under that port's pin, and takes the SRAM clock pins off
the net. The builder then works with SLVT buffers (BUFx12, BUFx16f,
BUFx24 at the root) and M5's resistance. ``flow/post_cts.tcl`` moves leaf
buffers to their registers, hangs each SRAM clock pin on the nearest net of
its gate's tree with buffers until it is within 12 ps of the register mean,
delays ``clk_csr`` at its root until its mean is within 8 ps of ``clk``, and
gives the nets that drive other tree cells double spacing on M4 to M7. The SDC
is then read again, so that the port budgets count from the built tree, and
timing is repaired at both corners.

The deepest branch is the SRAM root gate's. In the first full sign-off run its
tree crossed the macro row to the write-data bank gates that synthesis had put
in the channels, each driving 128 registers along a column, and the builder
padded the other branches to that depth. That database had an insertion delay
at SS of 347.6 ps on average and 383.0 ps at the latest register, over the
350 ps cap. Those nested gates are now gone (see Clock gating), and the trials
and the tree built since are in ``runs/``.

Release 1.2 adds three rules for the tree. The root gates sit together under
the clock entry, with nothing between them and the clock port but the drivers
that they need, because every trunk buffer toggles in idle. Delay that
balances the gated groups goes below their gates, where it switches only
while they run. The port registers, the root gate enables among them, must
still arrive within 44.45 ps of the mean of all registers, so the
free-running branch is padded near its own few sinks with small buffers and
not on the trunk with large ones. The mean arrival of ``clk`` and of
``clk_csr`` must also stay within 10 ps of 1.1's at every corner (see
`Release 1.2`_).

The flow carries the rules out once the tree is built (``flow/post_cts.tcl``).
The tree builder balances the gates' trees with delay buffers above the gates,
so each gate is moved up its own path from the port to the depth of the
shallowest gate, and as many buffers of the same master go onto its output;
the buffers left above the gates with nothing to drive are removed. Rounds of
one buffer at the head of every branch below a port (each gate's output and
the head of the free-running branch) then bring each clock's mean arrival to
1.1's at SS and FF. Each round keeps the RVT, LVT or SLVT buffer that brings
the larger of the two errors down most, since their delays scale differently
from SS to FF, and the rounds stop when none does.

Release 2.0 holds the port registers within 40 ps of the mean, 5% of 800 ps,
and 1.2's snapshot data capture branch arrived 21.7 ps early, because its rounds
kept each branch head's arrival. The rounds now aim every branch on its own
(each gate output and the free-running loads) at 1.1's mean at SS and FF
together. Each round measures one buffer of three masters at every branch, and
each branch takes the mix that brings the larger of its two errors nearest
zero. A branch with port registers is aimed by the middle of their earliest
and latest arrival, the others by their mean. The free-running branch loses
the builder's chain of BUFx24 and its dummy loads, its buffers become the
smallest SLVT size within 40 ps of slew, and its delay comes from small SLVT
buffers beside its registers, since every one of them toggles in idle.

Port paths
----------

Every port path starts or ends at a register near the pins. The readies and
valids of all ports come from flops (design review R11), so no path runs from an
input port to an output port. Each reset port reaches only a few flops: its
copy, and the port registers listed under Resets. ``rst_n`` then has
889 - 320 - 27 = 542 ps to eleven flops at 1.125 GHz and 800 - 288 - 27 =
485 ps at 1.25 GHz, and ``rst_csr_n`` has 1,778 - 800 - 27 = 951 ps and
1,600 - 720 - 27 = 853 ps to six.

Area and outline
================

The outline is a 1.6:1 landscape rectangle. The core is sized so that the
synthesized cell area plus the macro area fills 54% of it, and it is fixed at
RTL freeze from the first synthesis. With the planned figures:

.. code-block:: text

   standard cells     50,000 x about 0.14 um2          =  7,000 um2
   snapshot SRAMs     5 x 16.72 x 42 um   (702 um2)    =  3,511 um2
   candidate SRAMs    4 x 16.72 x 84 um   (1,404 um2)  =  5,618 um2
   total                                                 16,129 um2
   core at 54%        16,129 / 0.54                    = 29,870 um2
   width              sqrt(1.6 x 29,870)               =    219 um, taken as 220
   height             220 / 1.6                        =    137 um

The core of 220 x 137 um holds 30,140 um2, and the die adds a small margin for
the pins. The measured cell area and outline are kept in the flow's records.

The first synthesis counts cells. ``LANES`` is then set to the value of 1, 2
or 4 whose placed count comes nearest 50,000. If no value comes near, the
planned size is corrected, and the design is neither padded nor cut.

Floorplan
=========

The floorplan follows the data flow. Packets enter at the west, the memories
sit in one row along the south edge, the lanes sit above them where the
station row is broadcast, and the control sits under the MAC pins at the north.

Macro row
---------

The nine SRAMs stand flush with the south core edge in seven columns. The
station SRAMs are stacked two high (S0 over S1, S2 over S3, S4 alone) and each
candidate SRAM has a separate column. The macro pins are M4 stubs on one side
edge (west in R0), so only R0 and MY are used. Columns pair back to back, with
R0 pins facing west and MY pins facing east. Each pin edge then faces a logic
channel of about 10 um. That channel holds the address, write-data and
read-capture registers of the macros on both of its sides.

.. list-table:: Macro row from west to east (row centred, nominal x in um)
   :header-rows: 1

   * - x
     - Column
     - Orientation
     - Pins face
   * - 31 to 41
     - channel A
     -
     -
   * - 41 to 58
     - C0
     - R0
     - channel A
   * - 58 to 75
     - C2
     - MY
     - channel B
   * - 75 to 85
     - channel B
     -
     -
   * - 85 to 102
     - S0 over S1
     - R0
     - channel B
   * - 102 to 118
     - S2 over S3
     - MY
     - channel C
   * - 118 to 128
     - channel C
     -
     -
   * - 128 to 145
     - S4
     - R0
     - channel C
   * - 145 to 162
     - C1
     - MY
     - channel D
   * - 162 to 172
     - channel D
     -
     -
   * - 172 to 189
     - C3
     - R0
     - channel D

The row is 7 x 16.72 + 4 x 10 = 157 um wide and 85 um tall. The two SRAMs of
a station stack stand four rows (1.08 um) apart. Abutted, the upper macro's
lowest read pin lies 48 nm above the seam, and its M4 stub cannot keep its
spacing to the lower macro. The station
channels B and C meet near the core centre, which is where the station row is
selected and broadcast. Candidates 0 and 2 sit at the west and 1 and 3 at the
east, so that with four lanes each lane pair sits over the two candidates that
it serves.

Placement regions
-----------------

* The lanes sit above the macro row, centred on the broadcast point. With four
  lanes, each pair sits over its candidate SRAMs.
* The sequencer, power control and result port sit at the north centre, under
  the MAC pins and beside the clock entry and the root gates.
* The register file sits at the north-east, under the AXI4-Lite pins.
* Ingress sits along the west edge beside the macro row, under the stream pins,
  and write data runs east along the channel mouths.

Above the macro row there are 53 um of height over the full width, and beside it
about 31 um on each side. Together with the channels this leaves about
21,000 um2 for 7,000 um2 of cells, a local density near 33%.

Pins
----

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Count
   * - West
     - ``snap_*`` and ``cand_*``, with both streams' handshake pins at the
       north end
     - 203
   * - North
     - ``trig_*`` west of centre, ``clk``, ``clk_csr``, ``rst_n`` and
       ``rst_csr_n`` at the centre, ``res_*`` east of centre, ``csr_*`` at the
       east
     - 170
   * - East
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33

The 137 um west edge gives an average pitch of 0.67 um for 203 pins, well above
the M4 and M6 track pitch.

Power grid and IR drop
======================

Signals route on M2 to M7 only, and M8 and M9 carry only power. The grid runs
from the M1 and M2 rails through straps on M5 to M7 up to M8 and M9, with a
macro grid over the SRAMs that reaches their M4 supply pins. Supplies enter
from the chip's bumps above the block, which we take to lie on a 50 um pitch
with VDD and VSS interleaved. Those points are sign-off's power sources.

The static drop must stay within 3% of the supply on each rail at SS, which
is 18.9 mV at 0.63 V. In a hierarchy this limit is shared between the levels,
because their drops add. The block is hardened flat and takes the whole 3% at
its own level, measured from the bump points. The chip's drop down to those
points is the chip's to budget.

The SRAMs are counted at least at 3 mW for each 256x64 and 5 mW for each
256x128 macro. Sign-off adds 0.3 and 2.3 mW to each macro's own Liberty power
(0.129 mW plus 3.026 mW times the share of the window in which its clock
runs), so each counts its 3 or 5 mW while its clock runs 85% of the window or
more, and ``scripts/sram_power.py`` checks that every SRAM does. The first full
run at these figures drew 69.1 mW at SS, 38.2 mW of it in the SRAMs.

The grid is designed from where that run's drop lay. The old mesh had 1.6 um
straps on a 21.6 um pitch on M8 and M9, and each bump's current ran several
microns of bare M9 to the nearest M8 crossing, which was 24 to 32 mV of the
worst drop. M8 and M9 carry nothing else, so they now have 2 um straps on a
6.25 um pitch, a third of each layer for each rail. The pitch divides the 50 um
bump pitch, and the offsets put a VDD strap just below and a VSS strap just
above every bump row, so each feed point lands on a via array of its own rail.
M7 has a strap pair every 5.4 um, since signals use under 3% of that layer. The
SRAM halo of the core grid is 1 um, so the core's M5 straps still reach the
first row above each macro.

.. list-table:: Worst static drop by part at SS (mV)
   :header-rows: 1

   * - Part
     - VDD, old grid
     - VSS, old grid
     - VDD, new grid
     - VSS, new grid
   * - M9 from the feed point
     - 23.8
     - 31.5
     - 1.1
     - 1.3
   * - M8, V7 and V8
     - 8.3
     - 2.6
     - 2.5
     - 1.1
   * - M5 to M7
     - 11.4
     - 12.7
     - 5.0
     - 5.2
   * - Stacks down to M2, M1 and M2 rails
     - 5.5
     - 7.2
     - 3.9
     - 4.5

These figures come from ``scripts/ir_split.py`` on sign-off's power and ir
groups, run on copies of the first full run's routed database with the grid
rebuilt (``runs/2026-12-23-ir-grid.rst``). The split is within about 2 mV a
part. Sign-off read 7.70% and 8.84% on the old grid and 2.16% and 2.21% on the
new one.

Test
====

Full scan uses 16 chains, balanced so that the longest is at most 10% longer
than the shortest. The ``clk_csr`` flops (about 280) are too few for a chain of
their own, so they head one chain and hand over to ``clk`` flops through one
lock-up latch. Every other chain stays within ``clk``. The crossing chain is
always on ``scan_in[4]`` and ``scan_out[4]``, as in release 1.2, because the chip
times each scan input on the clock of its chain's first flop; the other chains
take the other ports from north to south. The scan ports stand in
the RTL with ``scan_out`` tied low. A project script swaps the flops to SDFH and
stitches them after global placement, because the flow's scan replacement
fails on ASAP7. Flops are grouped by the clock gate or port that clocks them,
and each group runs as one stretch, ordered by location, of the sequence that
is cut into the chains. A hop between two gate branches meets their clock
skew, so fewer such hops need fewer hold buffers in shift. SDFH has only a QN output, so the chains invert, and
a chain with an odd number of flops returns its input inverted. The clock gates
have their test pins on ``scan_en`` and are transparent during shift.

The lock-up latch (``scan_lockup_latch``) is a DLLx1, transparent while its
clock is low, on the clock net of the last ``clk_csr`` flop. In ``shift`` both
clock ports carry the test clock within 50 ps of each other. The latch closes
on the rising edge and passes the bit at the falling edge, so the first ``clk``
flop takes it half a period later whichever port is ahead. In ``func`` the
latch opens on the ``clk_csr`` falling edge, which is a ``clk`` rising edge, so
its output is checked for hold against that same edge with the 58 ps window.
Eight RVT BUFx2 behind it add about 110 ps at FF and 220 ps at SS, as the
three HB4xp67 of 1.1 did before one dont-use list held for every stage; the
flow's hold repair may add more. The scan shift simulation runs every chain with
``clk_csr`` 50 ps ahead, level and 50 ps behind.

Vt plan and leakage recovery
============================

Timing is closed with LVT as the main flavour and SLVT where needed, which is
mostly in the multiplier arrays that the broadcast operands feed. Leakage
recovery then swaps cells to RVT where slack allows, to reach the
specification's mix of at most 28% SLVT and at least 35% RVT cells.

Recovery follows the formulation in *ISPD 2013 Discrete Gate Sizing Contest*,
section "Discrete Gate Sizing Contest: An Overview" (problem formulation). The
size and threshold voltage of each cell are chosen from the library so that
all timing constraints hold and leakage is least. We add the mix as a
constraint and keep the contest's violation classes from section "Evaluation
Metrics: Violations" (slack, slew and maximum capacitance) as hard limits, with
hold added. A swap that would create any setup, hold, slew or capacitance
violation is refused. Leakage is reported at TT before and after recovery.

The flow implements the threshold-voltage half of that formulation, with sizes
left as timing repair chose them. ``flow/final_leakage.tcl`` runs on the routed
and filled database, before the final report and the GDS. It takes every data
cell in LVT or SLVT, leaves registers and clock-tree cells alone, and moves the
cells to RVT in batches by slack (250, 120, 60 and 30 ps at SS). After each
batch the design is extracted again, and every moved cell whose own setup slack
falls under 10 ps, or whose hold slack falls under 5 ps, goes back. Drivers that
break a slew or capacitance limit go back at the end. The flavours share one
footprint and pin layout, so no wire changes. Registers stay out because they
load the tree and one of them is each port budget's reference pin.

Verification plan
=================

The self-checking top-level testbench is written from this specification and
:doc:`interface` by an engineer other than the RTL's author. It checks each
result word and register against the reference model's values and prints
``FIGURE decision_cycles N`` (the longest decision of the run) and
``FIGURE lanes N`` (read from ``ID``).

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Covers
   * - ``test=workload``
     - back-to-back decisions with full masks and ranges and packets between
       them, the decision time, and the loaded and idle windows for power
   * - ``test=cases``
     - all model-written cases in ``tests/cases/``
   * - ``test=edges``
     - one packet from idle, ranges of one tone group at 0 and at 255, codes 0
       and 63, register defaults
   * - ``test=stream_errors``
     - early, missing and out-of-range packets, and triggers that name the open
       memory or another one
   * - ``test=collisions``
     - the cases in the collision table of :doc:`interface`
   * - ``test=review``
     - the failing cases of the rows in :doc:`design_review`
   * - ``test=resets``
     - each reset alone and both together, at the minimum length, from a
       start state reached by random traffic, in mid-traffic, in each cycle of a register
       transfer, with a trigger, a beat and a register access offered at the
       first edge of each reset, and an access in the first cycle after it
   * - ``test=random``
     - random traffic, masks, ranges and register accesses against the model
   * - ``test=mask`` (release 1.1)
     - every candidate mask with every feasible subset, a rejected trigger
       after each feasible decision, back-to-back decisions with ``LAST`` read
       during the next one, ``LAST`` and ``ID`` reads, and ``rst_n`` and
       ``rst_csr_n`` alone around the result

This testbench is the release bench of 1.1. It is locked, and it judges
release 1.2 unchanged on the RTL and on both netlists.

Two more benches are run by sign-off for coverage and mutants only. Both bind
the checkers of ``tb/srp_gating_checks.sv`` to every gating cell (ICGx2 and
ICGx1) and to the top, and the checkers judge each gate at every edge against
the ports and the tables in `Clock gating`_:

* no gate passes an edge with its enable low, and each data gate passes
  exactly the edges that end a cycle with its ``tready`` high,
* every ``clk`` gate but the data gates passes every edge at which ``rst_n``
  is in force,
* the control, trigger, result, write and read gates pass exactly the edges
  that their groups need (a+1 to r+1, a, r, T and the edges in force),
* the ``clk_csr`` gate passes every edge that takes a transfer, samples
  ``rst_csr_n`` low or is in force, and none unless one of these holds or a
  valid, a ready, a response or a reset was seen at one of the two ``clk_csr``
  edges before,
* the lane, power, SRAM and ingress gates pass no edge in idle,
* with ``scan_en`` high every gate passes every edge.

The first of these benches is the top-level testbench with the checkers bound
in, run with ``test=workload``, ``test=edges``, ``test=collisions``,
``test=resets`` and ``test=random`` (seed 1). The second, ``srp_gating_tb``,
runs directed tests that also require every gate to pass no edge through
stretches of idle:

.. list-table:: Gating bench tests (``srp_gating_tb``)
   :header-rows: 1

   * - Test
     - Covers
   * - ``held_beats``
     - beat 256 of each memory taken with the trigger and held behind the
       decision, with the next trigger waiting at the MAC, so that the SRAM
       gate must pass r+1 and r+2 to commit it
   * - ``wake``
     - a rejected trigger from idle, the first beat of each stream after idle,
       decisions with the next trigger taken at r+1, r+2 (the edge at which
       the control gate closes), r+3 and r+4, register writes and reads in idle
       arriving 0 to 5 cycles after the previous response, so that some meet
       the ``clk_csr`` gate as it closes, a write and a read together, a read
       three cycles behind a write, and a write-one-to-clear of ``ERRORS``
       in idle against an error set one edge before, at and after its clear
   * - ``reset_gates``
     - ``rst_n`` and ``rst_csr_n`` alone with every gate closed, the first
       trigger after ``rst_n`` taken at m+1 with ``res_data`` at 0, the first
       write after ``rst_csr_n`` taken at M+2 with the configuration at its
       defaults, ``rst_n`` in mid-decision with a write, a read and a beat in
       flight, ``rst_n`` first sampled at an edge that takes a trigger and a
       beat, ``rst_n`` at the result handshake, and ``rst_csr_n`` in
       mid-decision with a write and a read taken at K
   * - ``scan``
     - 64 shift cycles with ``scan_en`` high and the test clock on both clock
       ports, then both resets, idle and a decision

The model writes the test cases with ``model/make_cases.py``. Each case is a
file ``tests/cases/NAME.hex`` of 32-bit words that the bench reads with
``$readmemh``:

.. list-table:: Case file layout
   :header-rows: 1

   * - Words
     - Content
   * - 0
     - number of decisions D
   * - 1 to 2,560
     - snapshot images, station k row t at 1 + (256k + t) x 2, low word first
   * - 2,561 to 6,656
     - candidate images, candidate c row t at 2,561 + (256c + t) x 4, bits
       31:0 first
   * - 6,657 + 36d
     - record of decision d: trigger word, LIMIT1 to LIMIT4, THRESH, RANGE0 to
       RANGE4, expected ``res_data``, then six words per candidate (``RESULT``,
       ``SIG``, ``INTF`` 1 to 4)

Each case loads all nine memories first. A rejected decision expects the
records that the previous decision left, or zero. The cases are ``all_min``,
``round_ties``, ``select_ties``, ``code_edges``, ``none_feasible``,
``range_edges``, ``random_a``, ``random_b`` and ``rejected``.

Coverage excludes only the saturation arms of the accumulator and of the
stream combine, with the bounds given under Arithmetic as the reason. They are
the only lines and branches that the bench leaves unreached. Mutants
that survive are answered with better tests. Beyond the bench, project scripts
simulate a shift through each scan chain and run a short four-state
simulation of the final netlist, which starts with every register unknown and
samples the control outputs from the last edge of the resets on, so it finds an
output that is still unknown after reset but not one that is known and wrong
during it.

Neither bench starts from an arbitrary register state: the start state of
``test=resets`` is one that random traffic reaches. The unit bench
``tests/unit/srp_reset_start_tb.sv`` (``make reset-start``, part of ``make
unit-test``) does. Verilator gives every register, clock-gate latch and SRAM
word of the RTL a random value at time 0, for each of 64 seeds, as power-up or
scan shift leaves them. With every other input at 0, the bench applies
``rst_n`` alone, ``rst_csr_n`` alone, and both together from the first edge,
each at its minimum length. It checks every handshake output in every cycle
from the one after k or K, as the Resets table of :doc:`interface` gives them:
``trig_ready``, ``snap_tready``, ``cand_tready`` and ``res_valid`` low through
the cycle that ends at m, ``res_data`` 0 from k+1, the five AXI4-Lite
handshakes low through the cycle that ends at M, and ``trig_ready`` low from
the cycle after K+1 through the cycle that ends at M+1. After the resets it
checks that no handshake rises without a valid and that ``trig_ready`` is high
from the cycle after m. It is built with ``LANES`` at 4 only.

RTL freeze
==========

The RTL is frozen at commit 9f790ac. The outline is fixed with it: a core of
215.24 x 134.19 um (28,883 um2, 1.6:1) inside a die of 219.33 x 138.58 um
(30,395 um2), sized from the first synthesis at four lanes so that cells and
SRAMs fill 54.2% of the core. From here on an RTL change needs a reason from a report, a
review finding or a failing test, and it is given in the commit message.

Release 1.1
===========

Release 1.1 returns the feasible mask in bits 21:18 of the result word and
raises the version in ``ID`` to 0x02. The MAC firmware falls back to another
candidate when the chosen one is refused downstream, and in release 1.0 it must
read four ``RESULT_c`` records to learn which candidates were feasible. Release
1.0 returns 0 in those bits and version 0x01. Nothing else changes: the
handshakes, the decision time, the resets and the register map are those of
release 1.0.

Because the block had been handed to the chip, release 1.1 was made as a
functional ECO on the signed-off 1.0 database, with its RTL, model and bench
changes kept as patches. Both releases are rebuilt from the commit that
signed them off (the README names it). The main line now carries the 1.1
function in its own sources, so the table below describes the RTL as it
stands.

The mask is formed from registers that the 1.0 netlist already has. At the
edge that raises ``res_valid``, ``res_data[18+c]`` takes the feasible record of
candidate c ANDed with the inverted registered rejection check. A rejected
trigger leaves the records of the previous decision in place, which is why the
check takes part. The records of candidates outside the trigger's mask stay 0
after their clear at edge a+3, so the mask needs no candidate mask term.

.. list-table:: Logic added in release 1.1
   :header-rows: 1

   * - Register
     - Clock
     - Next state
   * - ``res_data[18+c]``
     - ``clk``
     - 0 with ``rst_n`` in force, else the record's feasible bit AND NOT the
       rejection check in the cycle that sends the result, else held
   * - ``LAST[18+c]``
     - ``clk``
     - 0 with ``rst_n`` in force, else ``res_data[18+c]`` at the handshake,
       else held
   * - read data bits 21:18
     - ``clk_csr``
     - the 1.0 read multiplexer ORed with ``LAST[18+c]`` when the address is
       0x0C
   * - read data bits 9 and 8
     - ``clk_csr``
     - the 1.0 read multiplexer with the ``ID`` term moved from bit 8 to bit 9

In 1.1 the result registers reset with priority over their enable, so
synthesis put them on the free-running clock with a feedback multiplexer in
each D input, and the eight new flops were built the same way. In 1.2
``res_data`` keeps that multiplexer behind the control gate, and ``LAST`` loads
behind the result gate (see `Clock gating`_). The ``LAST`` to read data paths
cross from ``clk`` to ``clk_csr`` like those of the other ``LAST`` bits and get
hold buffers where the fast corner needs them.

Release 1.2
===========

Each of the chip's three instances is idle nearly all the time, since
triggers come a few times per millisecond and a decision at four lanes takes
2,655 cycles, about 2.4 us (``runs/2026-12-24-release-1.1.rst``). The block's
idle power is therefore what the chip pays for it. Release 1.2 lowers it with
the clock gating described under `Clock gating`_. It is a new implementation
with the function, the interface and the abstract of 1.1, so the chip can swap
the GDS, the netlist and the models without touching its floorplan or its
software:

* Function and interface are exactly 1.1's, including the timing of every
  handshake, the register map, the reset behaviour and ``ID``. Version 0x02
  names the interface, which does not change. The release bench of 1.1 is
  locked and judges 1.2 unchanged.
* The outline and the pin names, layers, shapes and positions are 1.1's.
  Sign-off's frozen table holds the ports, pins, pin order and outline to a
  DEF written from the 1.1 final database
  (``signoff/start/cloister_srp_1_1_pins.def``). The LEF changes only in its
  obstructions.
* The chip balances its clock tree to the block's mean clock arrival, which
  :doc:`integration` publishes per corner (``clk`` 270.2, 209.9 and 179.6 ps
  at SS, TT and FF). The mean arrival of the ``clk`` and ``clk_csr``
  registers must stay within 10 ps of 1.1's at every corner. Every port's
  setup, hold and clock-to-output arc in the Liberty models is compared with
  1.1's (``make arc-compare``, against ``models/reference_1_1``), and an arc
  worse than 1.1's by more than 10 ps is named in the release notes as one
  that the chip must time again (design review I2).
* The decision time may grow by the edges that waking takes, within its
  limit. The RTL takes none, because the control gate opens at a+1, where 1.1
  made its rejection check, so the records still clear at a+3 and the result comes on
  the same edge as in 1.1. The sign-off run of the bench, coverage and
  mutants on the 1.2 RTL, which commit 3bbfe51 records, measured 2,655
  cycles at four lanes, as in 1.1.

Idle power of 1.1
-----------------

Before the clock was changed, the idle power of 1.1 was split by register
group and clock-tree level (``runs/2026-12-24-idle-split-1.1.rst``, ``make
idle-split`` on the final database of the clean run of c608834, with the
idle-power check's own workload, windows and sign-off extraction). Gating
already worked wherever it existed: the cells below the root gates and all
the logic took nothing in idle. The free-running ``clk`` took 2.44 mW (68.5%)
in its registers, branch and trunk.

.. list-table:: Idle standard-cell power of 1.1 at SS by group (clean run of c608834)
   :header-rows: 1

   * - Group
     - Cells
     - SS (mW)
     - Share
   * - free-running registers: records (``u_collect``)
     - 669
     - 0.7981
     - 22.4%
   * - free-running registers: sequencer, result port, register file,
       ingress front, gate enables and reset
     - 136
     - 0.1616
     - 4.5%
   * - ``clk`` free-running branch
     - 106
     - 1.2028
     - 33.8%
   * - ``clk`` buffers above the root gates (trunk)
     - 14
     - 0.2667
     - 7.5%
   * - root and bank gates on ``clk``
     - 13
     - 0.0081
     - 0.2%
   * - ``clk_csr`` tree and registers
     - 330
     - 0.3364
     - 9.5%
   * - leakage, every cell
     -
     - 0.7851
     - 22.1%
   * - total
     -
     - 3.5587
     - 100%

Idle power was 3.5587 mW at SS against 27.3163 mW at full load (13.0%), and
3.1955 mW against 32.5338 mW at TT (9.8%). Nearly all of it is the clock that
keeps running in idle. The records alone are 669 of the 805 free-running
registers, and the branch exists to drive those registers. If its power
scales with its sinks, the records cost about 1.8 mW in all, which is an
estimate, since the split does not share a buffer among the units below it.
The ``clk_csr`` side and the trunk come next. Leakage is a floor that no
clock change removes.

Release 1.2 therefore puts the records, the sequencer and ``res_data`` behind
the control gate, the trigger shadows and ``LAST`` behind the trigger and
result gates, and the register file behind the ``clk_csr``, write and read
gates. Balancing delay moves from the trunk to below the gates. Only the 49
bits of the wake set stay on the free-running clocks.

Targets
-------

.. list-table:: Release 1.2 targets, against the clean run of c608834 for 1.1
   :header-rows: 1

   * - Figure
     - 1.1
     - Target for 1.2
   * - Idle standard-cell power at SS (``make idle-power``, same workload and
       windows, TT reported beside it)
     - 3.5587 mW
     - at most 1.779 mW, half of 1.1's
   * - Full-load standard-cell power at SS
     - 27.3163 mW
     - no higher than 1.1's
   * - Mean clock arrival of ``clk`` and ``clk_csr`` at SS, TT and FF
     - as published in :doc:`integration`
     - within 10 ps of 1.1's
   * - Port arcs of the Liberty models at every corner
     - ``models/reference_1_1``
     - none worse by more than 10 ps unless the release notes name it

Every locked limit and every project check must still pass, including the
insertion delay within 350 ps, the port registers within 44.45 ps of the mean
arrival, idle power within 15% of full load, and the Vt mix. The clean
``make signoff`` of b9ecf66 (``runs/2026-12-24-clean-run-1.2.rst``) met them
all with SIGNOFF PASS: idle 1.403 mW at SS (39.4% of 1.1's) with full load
27.143 mW, mean arrivals within 4.5 ps of 1.1's at every corner, pins and
outline unchanged, and 2,328 port arc edges worse by more than 10 ps, which
the integration notes name.
