=========
Interface
=========

This page gives what is seen at the ports and registers of ``cloister_srp``
in releases 1.1, 1.2 and 2.0, which have one interface. Release 1.0 differs only in
two fields, listed at the end.
A rising edge of ``clk`` is called an edge, and edges are numbered in ``clk``
cycles. A transfer completes at edge t when its valid and ready are both high
in the cycle before t, and "the cycle after t" is the cycle that edge t starts.
Every ``clk_csr`` edge is also an edge of ``clk``.

Ports
=====

Input and output budgets count from the mean clock arrival at the registers.
The block has two speed grades from one layout: ``clk`` at 1.125 GHz (889 ps)
and at 1.25 GHz (800 ps), with ``clk_csr`` at half the rate in each.
The stream ports keep 445 ps in both grades, since the sounding and
beamforming units are no nearer at the faster clock.
The ``shift`` budget of all ports is 40% of the 4 ns test clock period.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge of die
     - Budget (func) at 1.125 / 1.25 GHz
   * - ``clk``
     - in
     - 1
     -
     - north, centre
     -
   * - ``clk_csr``
     - in
     - 1
     -
     - north, centre
     - within 50 ps of ``clk``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - north, centre
     - 320 / 288 ps
   * - ``rst_csr_n``
     - in
     - 1
     - ``clk_csr``
     - north, centre
     - 800 / 720 ps
   * - ``snap_tdata``
     - in
     - 64
     - ``clk``
     - west
     - 445 / 445 ps
   * - ``snap_tvalid``, ``snap_tlast``
     - in
     - 1 each
     - ``clk``
     - west
     - 445 / 445 ps
   * - ``snap_tdest``
     - in
     - 3
     - ``clk``
     - west
     - 445 / 445 ps
   * - ``snap_tready``
     - out
     - 1
     - ``clk``
     - west
     - 445 / 445 ps
   * - ``cand_tdata``
     - in
     - 128
     - ``clk``
     - west
     - 445 / 445 ps
   * - ``cand_tvalid``, ``cand_tlast``
     - in
     - 1 each
     - ``clk``
     - west
     - 445 / 445 ps
   * - ``cand_tdest``
     - in
     - 2
     - ``clk``
     - west
     - 445 / 445 ps
   * - ``cand_tready``
     - out
     - 1
     - ``clk``
     - west
     - 445 / 445 ps
   * - ``trig_valid``, ``trig_data``
     - in
     - 1, 32
     - ``clk``
     - north
     - 320 / 288 ps
   * - ``trig_ready``
     - out
     - 1
     - ``clk``
     - north
     - 320 / 288 ps
   * - ``res_valid``, ``res_data``
     - out
     - 1, 32
     - ``clk``
     - north
     - 320 / 288 ps
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - north
     - 320 / 288 ps
   * - ``csr_awvalid``, ``csr_awaddr``
     - in
     - 1, 8
     - ``clk_csr``
     - north
     - 800 / 720 ps
   * - ``csr_wvalid``, ``csr_wdata``, ``csr_wstrb``
     - in
     - 1, 32, 4
     - ``clk_csr``
     - north
     - 800 / 720 ps
   * - ``csr_awready``, ``csr_wready``
     - out
     - 1 each
     - ``clk_csr``
     - north
     - 800 / 720 ps
   * - ``csr_bvalid``, ``csr_bresp``
     - out
     - 1, 2
     - ``clk_csr``
     - north
     - 800 / 720 ps
   * - ``csr_bready``
     - in
     - 1
     - ``clk_csr``
     - north
     - 800 / 720 ps
   * - ``csr_arvalid``, ``csr_araddr``
     - in
     - 1, 8
     - ``clk_csr``
     - north
     - 800 / 720 ps
   * - ``csr_arready``
     - out
     - 1
     - ``clk_csr``
     - north
     - 800 / 720 ps
   * - ``csr_rvalid``, ``csr_rdata``, ``csr_rresp``
     - out
     - 1, 32, 2
     - ``clk_csr``
     - north
     - 800 / 720 ps
   * - ``csr_rready``
     - in
     - 1
     - ``clk_csr``
     - north
     - 800 / 720 ps
   * - ``scan_en``
     - in
     - 1
     - test clock
     - east
     - held at 0 in ``func``
   * - ``scan_in``
     - in
     - 16
     - test clock
     - east
     - ``shift`` only
   * - ``scan_out``
     - out
     - 16
     - test clock
     - east
     - ``shift`` only

The stream handshake pins (``tvalid``, ``tready``, ``tlast``, ``tdest``) of both
streams sit at the north end of the west edge. ``scan_out`` carries the last
flop of each chain and has no meaning outside scan shift.

Stream packets
==============

A snapshot packet is 256 beats of 64 bits, tone group 0 first, with ``tlast``
on beat 256. ``snap_tdest`` names the station, 0 for our own and 1 to 4 for the
neighbours. Values 5 to 7 are out of range. A candidate packet is 256 beats of
128 bits, and ``cand_tdest`` names candidate 0 to 3. Only the first beat's
``tdest`` is used, and ``tdest`` on later beats of a packet is ignored.

.. list-table:: Beat layout (a = antenna 0 to 3, s = stream 0 or 1)
   :header-rows: 1

   * - Packet
     - Bits
     - Field
   * - Snapshot
     - 16a+7 to 16a
     - I of antenna a, signed 8-bit
   * - Snapshot
     - 16a+15 to 16a+8
     - Q of antenna a, signed 8-bit
   * - Candidate
     - 64s+16a+7 to 64s+16a
     - I of antenna a of stream s, signed 8-bit
   * - Candidate
     - 64s+16a+15 to 64s+16a+8
     - Q of antenna a of stream s, signed 8-bit

For example, the snapshot beat ``0x000140400580DB64`` holds antenna 0 as
(I, Q) = (100, -37) in bits 15:0 (``0xDB64``) and antenna 1 as (-128, 5) in
bits 31:16 (``0x0580``).

Trigger and result words
========================

.. list-table:: Trigger word (``trig_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - tag, returned in the result
   * - 11:8
     - neighbour mask, bit 8 for station 1 up to bit 11 for station 4
   * - 15:12
     - candidate mask, bit 12 for candidate 0 up to bit 15 for candidate 3
   * - 31:16
     - ignored

Station 0 always takes part.

.. list-table:: Result word (``res_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - tag of the trigger
   * - 9:8
     - chosen candidate
   * - 15:10
     - power code
   * - 17:16
     - status: 0 chosen, 1 none feasible, 2 rejected
   * - 21:18
     - feasible mask, bit 18+c for candidate c
   * - 31:22
     - 0

With status 1 or 2 the chosen candidate and the power code are 0. Bit 18+c of
the mask is 1 when candidate c was in the trigger's candidate mask and its
final power-control check passed. It equals the feasible bit that
``RESULT_c`` holds when ``res_valid`` rises. With status 0 at least one mask
bit is set, and with status 1 none is. A rejected trigger leaves the records
of the previous decision in place, so its mask is always 0. For example, tag
0x5A with candidate 2 chosen at code 49 and candidates 0 and 2 feasible gives
``0x0014C65A``.

A trigger is rejected when, in the cycle before its acceptance edge, its
candidate mask is zero, or a memory that it names is not loaded (station 0,
each station in the neighbour mask and each candidate in the candidate
mask), or a station that takes part has a first tone group above its last.

Registers
=========

The AXI4-Lite slave has 8-bit byte addresses and 32-bit words. Address bits
7:2 select the word and bits 1:0 are ignored. All responses are OKAY.
Unmapped addresses read as 0. Writes to read-only or unmapped addresses are
ignored. Bits not listed read as 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain, reset by
     - Reset value
   * - 0x00
     - ``ID``
     - RO
     - constant
     - 0x535202LL (LL = ``LANES``)
   * - 0x04
     - ``STATUS``
     - RO
     - ``clk``, ``rst_n``
     - 0
   * - 0x08
     - ``ERRORS``
     - W1C
     - ``clk``, ``rst_n``
     - 0
   * - 0x0C
     - ``LAST``
     - RO
     - ``clk``, ``rst_n``
     - 0
   * - 0x10, 0x14, 0x18, 0x1C
     - ``LIMIT1`` to ``LIMIT4``
     - RW
     - ``clk_csr``, ``rst_csr_n``
     - 0xFFFFFFFF
   * - 0x20
     - ``THRESH``
     - RW
     - ``clk_csr``, ``rst_csr_n``
     - 0
   * - 0x24, 0x28, 0x2C, 0x30, 0x34
     - ``RANGE0`` to ``RANGE4``
     - RW
     - ``clk_csr``, ``rst_csr_n``
     - 0x0000FF00
   * - 0x40 + 0x20c
     - ``RESULT_c``
     - RO
     - ``clk``, ``rst_n``
     - 0
   * - 0x44 + 0x20c
     - ``SIG_c``
     - RO
     - ``clk``, ``rst_n``
     - 0
   * - 0x48 + 0x20c + 4(k-1)
     - ``INTF_c_k``, k = 1 to 4
     - RO
     - ``clk``, ``rst_n``
     - 0

Candidate c runs from 0 to 3, so the records occupy 0x40 to 0x54, 0x60 to
0x74, 0x80 to 0x94 and 0xA0 to 0xB4.

.. list-table:: Fields
   :header-rows: 1

   * - Register
     - Bits
     - Field
   * - ``ID``
     - 31:24, 23:16, 15:8, 7:0
     - 0x53, 0x52, version 0x02, ``LANES``
   * - ``STATUS``
     - 4:0
     - snapshot loaded, bit k for station k
   * - ``STATUS``
     - 8:5
     - candidate loaded, bit 5+c for candidate c
   * - ``STATUS``
     - 16
     - busy
   * - ``STATUS``
     - 31:24
     - decision count, 8 bits, wraps
   * - ``ERRORS``
     - 0, 1, 2
     - snapshot early ``tlast``, missing ``tlast``, ``tdest`` out of range
   * - ``ERRORS``
     - 3, 4
     - candidate early ``tlast``, missing ``tlast``
   * - ``LAST``
     - 31:0
     - the last result word handed over on ``res_data``, feasible mask included
   * - ``LIMITk``
     - 31:0
     - interference limit of station k, unsigned
   * - ``THRESH``
     - 31:0
     - SINR threshold, unsigned
   * - ``RANGEk``
     - 7:0, 15:8
     - first and last tone group of station k
   * - ``RESULT_c``
     - 5:0, 8
     - power code that the bisection reached, also when the feasible bit is 0,
       and feasible bit of candidate c
   * - ``SIG_c``
     - 31:0
     - S of candidate c
   * - ``INTF_c_k``
     - 31:0
     - Ik of candidate c

``wstrb`` is honoured byte by byte on the RW registers. On ``ERRORS`` a byte
lane whose strobe is 0 clears nothing, so a clear needs ``wstrb[0]``.

AXI4-Lite behaviour
===================

The slave has one write and one read outstanding at most, and its read and
write channels are independent.

* ``csr_awready`` and ``csr_wready`` are equal and come from a flop. When a
  ``clk_csr`` edge E sees ``csr_awvalid`` and ``csr_wvalid`` both high, with no
  response pending and the ready low, both readies are high for the one cycle
  after E, and the write is taken at the next edge T = E+1. AW and W may
  arrive in either order, and each valid stays high until its handshake, as
  AXI requires.
* The register takes the written value at that acceptance edge T.
  ``csr_bvalid`` is high from the cycle after T until the B handshake.
* ``csr_arready`` comes from a flop in the same way. It is high for the one
  cycle after a ``clk_csr`` edge that sees ``csr_arvalid`` high with no read
  response pending and the ready low, and the read is taken at the next edge T.
* No handshake output depends combinationally on an input, because the
  800 ps budgets on both sides of the port leave no time for a gate.
* ``csr_rdata`` is sampled at the AR acceptance edge T from the values in the
  cycle before T, for fields of either domain. ``csr_rvalid`` is high from the
  cycle after T until the R handshake, with ``csr_rdata`` steady.
* ``csr_bresp`` and ``csr_rresp`` are 0.

Timing of handshakes and state
==============================

Trigger and result
------------------

A decision lasts from its trigger acceptance edge a to its result handshake
edge r.

* ``trig_ready`` is high in every cycle outside a decision, except in the
  cycles that Resets names for each reset. It is low from the cycle after a through the
  cycle that ends at r, and high again in the cycle after r. Stream traffic
  never affects it.
* The MAC holds ``trig_valid`` and ``trig_data`` steady from the cycle in which
  ``trig_valid`` rises until the trigger is taken.
* ``trig_data`` is sampled at a. The shadows of ``LIMIT1`` to ``LIMIT4``,
  ``THRESH`` and ``RANGE0`` to ``RANGE4`` take the values from the cycle before
  a, and the decision uses only them.
* ``res_valid`` rises when the result is ready, and ``res_data`` stays steady
  until r, the first edge with ``res_valid`` and ``res_ready`` high. It is low
  in the cycle after r.
* The decision time is v - a cycles, where v is the edge after which
  ``res_valid`` is first high. It is at most 10,240/``LANES`` + 300 cycles
  for any trigger.
* Busy is set at a and cleared at r. At r, ``LAST`` takes ``res_data`` and the
  decision count adds one. Rejected triggers count too.
* When a trigger accepted at a is not rejected, all four records are cleared
  at edge a+3, once the registered rejection check is known. Busy is already 1
  then, so the read protocol below still holds. Each ``SIG_c`` and ``INTF_c_k`` is written when its pass completes,
  and ``RESULT_c`` when power control for candidate c ends. Records of inactive
  candidates and sums of inactive neighbours stay 0. A rejected trigger leaves
  the records unchanged.

Streams
-------

A packet's first beat is the first beat taken after a ``rst_n`` reset, or
after a beat that ended a packet. A beat with ``tlast`` ends a packet.

* ``tready`` is low from the cycle after k through the cycle that ends at m
  for a ``rst_n`` sampled low at edges k to m-1 (see Resets), and from the
  cycle after a trigger acceptance edge a through the cycle that ends at r.
* Outside those cycles ``tready`` may be low while the ingress is idle. If
  ``tvalid`` is high in the cycle before edge n, the beat is taken no later than
  edge n+2. After a decision, a waiting beat is taken no later than edge r+2,
  unless another trigger is accepted at r+1.
* While ``tvalid`` stays high outside a decision and a reset, ``tready`` stays
  high, so a packet can be taken in 256 consecutive cycles.
* A beat taken at a trigger acceptance edge a is held in the ingress register
  and released at r. Beats taken before a are written during the decision.
* The SRAM write of a beat taken at edge t is committed at t+2, or at r+2 for a
  beat held until r. Masters must follow the handshake and assume no fixed
  latency for ``tready``.

Loaded bits
-----------

* A first beat to memory m taken at edge t clears the loaded bit of m at t,
  also when the beat is held behind a decision.
* When beat 256 with ``tlast`` is taken at edge t, the loaded bit is set at t+2,
  when its write is committed, unless a first beat to the same memory is taken
  at t+1 or t+2. Such a beat cancels the set. For beat 256 held behind a
  decision, the same rule applies with r in place of t.
* A trigger accepted at edge e sees the loaded bits as they are in the cycle
  before e. After beat 256 at t, a trigger accepted at t+1 or t+2 sees the
  memory not loaded, and one at t+3 or later sees it loaded.
* ``STATUS`` reads follow the same rule at the AR acceptance edge.

Stream errors
-------------

Each error bit is set at edge t+2, where t is the edge that took the offending
beat, or at r+2 for a beat held behind a decision until r. The memory stays not
loaded in every case, and beats written before the error stay in the SRAM.

.. list-table::
   :header-rows: 1

   * - Error
     - Offending beat
     - What follows
   * - Early ``tlast``
     - a beat n < 256 with ``tlast``
     - The packet ends, and the next beat is a first beat.
   * - Missing ``tlast``
     - beat 256 without ``tlast``
     - Later beats are taken and dropped until a beat with ``tlast``, which is
       dropped too and ends the packet.
   * - Snapshot ``tdest`` out of range
     - a first beat with ``snap_tdest`` of 5 to 7
     - All beats of the packet are taken and dropped until ``tlast``. No memory
       and no loaded bit changes, and no other error is raised for this packet.

Register writes
---------------

* A RW register written at ``clk_csr`` edge T holds the new value from T. A
  trigger accepted at T uses the old value, and one accepted at T+1 or later
  uses the new value.
* A write-one-to-clear to ``ERRORS`` accepted at ``clk_csr`` edge T clears the
  selected bits at edge T+1, the next ``clk`` edge. A set at T+1 wins and the
  bit stays 1. A set at T or earlier is cleared, and a set at T+2 or later
  stands. With the error timing above, an offending beat taken at T-1 sets its
  bit at T+1, so it wins over that clear.

Resets
======

Both resets are synchronous, active low, and delivered aligned to their
clocks. A reset is sampled at the edges of its own clock. Below, k is the first
edge that samples ``rst_n`` low and m the first that samples it high again.
K and M are the same for ``rst_csr_n``, counted as ``clk`` edges on which
``clk_csr`` edges fall, so M - K is even. Each reset is registered at its
port, so the logic behind it is reset at edges k+1 to m (``rst_n``) or at the
``clk_csr`` edges K+2 to M (``rst_csr_n``). The readies are registered from the
ports and fall one edge earlier, so no transfer completes on an edge at which
the logic that takes it is reset.

.. list-table:: Each reset alone
   :header-rows: 1

   * - 
     - ``rst_n``
     - ``rst_csr_n``
   * - Minimum length
     - 16 ``clk`` edges sampled low (m - k >= 16)
     - 4 ``clk_csr`` edges sampled low (M - K >= 8)
   * - Cleared
     - sequencer, ingress, pipeline, power control, result port, loaded bits,
       ``ERRORS``, records, ``LAST``, busy, decision count, at edges k+1 to m
     - ``LIMITk``, ``THRESH``, ``RANGEk`` at ``clk_csr`` edges K+2 to M, and
       the AXI4-Lite handshakes at K to M-2
   * - Kept
     - SRAM contents, RW configuration
     - everything in the ``clk`` domain, including a decision in progress
   * - ``trig_ready``
     - 0 from the cycle after k through the cycle that ends at m. A trigger
       taken at k is abandoned at k+1 with no result.
     - 0 from the cycle after K+1 through the cycle that ends at M+1. A
       trigger taken at K+1 uses the configuration as it stood before K+1.
   * - ``snap_tready``, ``cand_tready``, ``res_valid``
     - 0 from the cycle after k through the cycle that ends at m. A beat taken
       at k is dropped with the packet it belongs to. If it was a first beat,
       the rest of the packet arrives as a packet of 255 beats, which raises
       the early ``tlast`` error and leaves the memory not loaded. A result
       taken at k is delivered, and ``LAST`` and the count take it at k
       before they are cleared at k+1.
     - unaffected
   * - ``res_data``
     - 0 from edge k+1 until the next result
     - unaffected
   * - ``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_bvalid``,
       ``csr_rvalid``
     - unaffected. A read taken at a ``clk_csr`` edge from k+1 to m returns
       0, the reset value, in every ``clk``-domain field.
     - 0 from the cycle after K through the cycle that ends at M. A transfer
       that completes at K is taken: a write changes its register at K (a RW
       register is then reset at K+2, while a write-one-to-clear of
       ``ERRORS`` acts at K+1), and its B or R response is dropped. The
       master shares ``rst_csr_n`` and abandons the transfer too.
   * - First transfers after the reset
     - ``trig_ready`` is high in the cycle after m, so the first trigger can
       be taken at m+1. It is rejected, because no memory is loaded. A beat
       offered from the cycle before m on is taken within the bound under
       Streams, the first at m+1.
     - The readies can rise in the cycle after M, so the first AXI4-Lite
       transfer is taken at the ``clk_csr`` edge M+2. A master that raises its
       valids after M, as AXI requires, has its first transfer taken at M+4.
       ``trig_ready`` is high from the cycle after M+1, so the first trigger
       can be taken at M+2.

For example, with ``rst_n`` sampled low at edges 10 to 25, a beat or trigger
offered with its ready high in the cycle before edge 10 is taken at 10 and then
lost, no transfer on the ``clk`` ports completes at 11 to 26, reads taken at
``clk_csr`` edges from 11 to 26 return 0 for ``clk`` fields, and the first trigger
or beat can be taken at 27. With ``rst_csr_n`` sampled low at the ``clk_csr``
edges 40 to 46, a trigger can still be taken at 41, none at 42 to 49, and the
first AXI4-Lite transfer and the first trigger can be taken at 50.

A trigger taken at a ``clk`` edge up to K+1 uses the configuration from before
the reset, unless a write taken at K changed it. A decision in progress when
``rst_n`` is in force is abandoned with no result, and the MAC must send the
trigger again. A packet in progress is abandoned too, so the sounding and
beamforming units must restart their packets. A packet that simply continues is
taken as a new packet and ends with an early ``tlast`` error.

The resets may overlap in any way and be released in either order. While both
are in force, each port shows the stricter of the two columns. At power-up,
both resets must be held for their minimum lengths with both clocks running.
SRAM contents are then undefined, and no memory is loaded.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A trigger and a stream's first beat to memory m at one edge a
     - Both are taken, and the trigger wins. The beat is held, the loaded bit of
       m clears at a, and ``tready`` is low from the next cycle until r. The
       trigger saw m as it was before a, so if it names m it runs on the old
       contents, which are not overwritten until the beat's write at r+2.
   * - A trigger during an open packet to memory m
     - ``trig_ready`` is unaffected. A trigger that names m is rejected. Any
       other trigger runs. Beats taken before a are written during it, a beat
       taken at a is held, and the packet continues after r.
   * - A configuration write taken at the trigger acceptance edge
     - The decision uses the value from before the write. Triggers accepted at
       later edges use the new value.
   * - A configuration write or ``rst_csr_n`` during a decision
     - The decision is unchanged. Only later triggers see it.
   * - A write-one-to-clear of ``ERRORS`` against a set of the same bit
     - The clear acts at the ``clk`` edge after the write's acceptance edge. A
       set at that edge wins, as given under Register writes.
   * - A read and a write of one address taken at one edge
     - The read returns the value from before the write. For ``ERRORS``, the
       clear shows from the next ``clk_csr`` edge.
   * - A read and a write of different addresses
     - The channels are independent, and their order is free.
   * - Back-to-back packets to memory m, beat 256 of the first at t and the
       second's first beat at t+1, with a trigger during the second
     - The second packet's first beat cancels the set due at t+2, so m stays
       not loaded until the second packet's beat 256 is committed. A trigger
       that names m in that time is rejected. One that names other memories
       runs, and holds the second packet from a to r.
   * - The second packet's first beat at t+3 or later, at the same edge as a
       trigger that names m
     - m was set at t+2, so the trigger runs on the first packet's contents and
       the beat is held.
   * - A first beat to m held through a decision, with the next trigger waiting
       at the MAC
     - The loaded bit of m cleared when the beat was taken. The waiting trigger
       is accepted at r+1. If it names m it is rejected, otherwise it runs. The
       held beat's write is committed at r+2, and a beat taken at r+1 is held
       again.
   * - Reading records during a decision
     - Records change in place from a on, busy is 1 from a to r, and the count
       moves at r. Software reads ``STATUS``, then the records, then ``STATUS``
       again, and keeps the set only if busy was 0 both times and the count is
       unchanged. A core reset between the reads also clears the records and
       the count, which software must learn of by other means.
   * - Beats on both streams at one edge
     - They go to different memories and are independent. Both are held if a
       trigger is accepted at that edge.
   * - The result handshake and a new trigger
     - They cannot meet. ``trig_ready`` rises in the cycle after r, so the next
       acceptance is at r+1 or later.
   * - A trigger against the start of ``rst_n``
     - A trigger offered in the cycle before k, with ``trig_ready`` high, is
       taken at k and abandoned at k+1 with no result, so the MAC sends it
       again. No trigger is taken at k+1 to m.
   * - A register access against the start of ``rst_csr_n``
     - A write or read that completes at K is taken and its response is
       dropped. A RW register written at K is reset at K+2.

Release 1.2
===========

Release 1.2 has the interface of release 1.1 with no change, and its ``ID``
keeps version 0x02, which names the interface. Inside, most registers are
clocked through gates that are closed in idle, and each gate opens in time for
the edges given on this page. The first cycles after idle and after a reset
are therefore the same at the ports as in 1.1:

* After idle, ``trig_ready`` is already high, so a trigger is taken at the
  first edge that ends a cycle with ``trig_valid`` high. Its records clear at
  a+3 and its result comes within the same bound. A beat is taken within the
  bound under Streams, a register write or read is taken at T = E+1 and acts
  at T, and a write-one-to-clear of ``ERRORS`` clears at T+1 as under
  Register writes.
* After ``rst_n``, ``res_data`` is 0 from k+1, a read taken from k+1 returns
  0 in every ``clk`` field, and the first trigger or beat can be taken at
  m+1. After
  ``rst_csr_n``, the configuration is reset at K+2, and the first AXI4-Lite
  transfer and the first trigger can be taken at M+2.

Outside a read response the value on ``csr_rdata`` is not part of the
interface. Note that in 1.2 it reads 0 after ``rst_csr_n`` until the next read
is taken, where 1.1 kept the last word.

Release 1.0
===========

Release 1.0 returns 0 in ``res_data`` bits 21:18, and therefore also in
``LAST`` bits 21:18, and its ``ID`` carries version 0x01 (0x53520104 with four
lanes). Every other rule on this page holds for both releases. Software tells
them apart by the version field.
