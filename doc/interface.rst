Interfaces
==========

The unit has one clock domain for the data path (``clk``) and one for the
register port (``axi_clk``). Every port is synchronous to one of the two
clocks. The two clocks are synchronous, since ``axi_clk`` is ``clk`` divided
by two with rising edges aligned at the boundary.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 1.0 GHz in func mode, 100 MHz in shift mode.
   * - ``axi_clk``
     - in
     -
     - Register-port clock, ``clk`` divided by two in func mode, 100 MHz
       and in phase with ``clk`` in shift mode.
   * - ``rst_n``
     - in
     - clk
     - Core reset, synchronous, active low.
   * - ``axi_rst_n``
     - in
     - axi_clk
     - Register-port reset, synchronous, active low.
   * - ``in_data[255:0]``
     - in
     - clk
     - Ingress beat, four 64-bit coefficients. Word k is bits
       ``64k+63:64k``.
   * - ``in_valid``
     - in
     - clk
     - Ingress beat valid.
   * - ``in_first``
     - in
     - clk
     - Marks beat 0 of an accumulator. Qualified by ``in_valid``.
   * - ``in_last``
     - in
     - clk
     - Marks beat 513 of an accumulator. Qualified by ``in_valid``.
   * - ``in_ready``
     - out
     - clk
     - The unit takes the beat in a cycle in which ``in_valid`` and
       ``in_ready`` are both high. Registered.
   * - ``resK_data[255:0]``
     - out
     - clk
     - Result stream K (K = 0 to 3), one beat. Registered.
   * - ``resK_valid``
     - out
     - clk
     - Beat valid. Each beat uses one credit. Registered.
   * - ``resK_last``
     - out
     - clk
     - Marks the last beat of an accumulator. Registered.
   * - ``resK_up``
     - out
     - clk
     - High while the stream's credit counter is live. Registered.
   * - ``resK_credit``
     - in
     - clk
     - One credit returned for each cycle in which it is high, counted only
       while ``resK_up`` is high.
   * - ``s_axi_awaddr[11:0]``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - axi_clk
     - AXI4-Lite write address channel.
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``,
       ``s_axi_wready``
     - in, in, in, out
     - axi_clk
     - AXI4-Lite write data channel.
   * - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - axi_clk
     - AXI4-Lite write response channel.
   * - ``s_axi_araddr[11:0]``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - axi_clk
     - AXI4-Lite read address channel.
   * - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``,
       ``s_axi_rready``
     - out, out, out, in
     - axi_clk
     - AXI4-Lite read data channel.
   * - ``scan_in[12:0]``, ``scan_out[12:0]``
     - in, out
     -
     - Scan chains: 0 to 7 in the lanes (two a lane, lane k has chains 2k
       and 2k+1), 8 to 10 in the hub, 11 for the top's ``clk`` registers
       and 12 for its ``axi_clk`` registers.
   * - ``scan_en``
     - in
     -
     - Scan shift enable.
   * - ``test_mode``
     - in
     -
     - Holds every clock gate open. Low in functional operation.

The AXI4-Lite ``AxPROT`` signals are not used and have no ports.

Function
--------

The accumulator is a GLWE sample (A, B) with N = 2048 and k = 1. Every
coefficient is a 64-bit torus value and all arithmetic is modulo 2^64. For
each of four tables t, the unit takes the factor polynomial
f_t(X) = sum of w_tj X^(256 j) over j = 0 to 7, with 4-bit two's-complement
weights w_tj from -8 to 7, and forms C_t = A f_t modulo X^N + 1. With
p = 256 s + o (segment s from 0 to 7, offset o from 0 to 255)::

    C_t[256 s + o] = sum over j of w_tj * sign(s, j) * A[256 ((s - j) mod 8) + o]
    sign(s, j) = +1 if j <= s, else -1

Extraction of coefficient 0 gives the mask a'_t[0] = C_t[0] and
a'_t[i] = -C_t[N - i] for i = 1 to N - 1, and the body
b'_t = w_t0 B[0] - sum over j = 1 to 7 of w_tj B[N - 256 j]. The body equals
coefficient 0 of B f_t.

Ingress
-------

An accumulator is 514 beats, beat 0 with ``in_first`` and beat 513 with
``in_last``.

.. list-table::
   :header-rows: 1

   * - Beat
     - Word 0
     - Word 1
     - Word 2
     - Word 3
   * - 0
     - B[0]
     - B[256]
     - B[512]
     - B[768]
   * - 1
     - B[1024]
     - B[1280]
     - B[1536]
     - B[1792]
   * - j = 2 to 513, m = j - 2
     - A[256 (0 + m mod 2) + m/2]
     - A[256 (2 + m mod 2) + m/2]
     - A[256 (4 + m mod 2) + m/2]
     - A[256 (6 + m mod 2) + m/2]

Here m/2 is rounded down. Word k of a mask beat goes to lane k, which holds
segments 2k and 2k+1, so each beat writes one coefficient in every lane.

The unit counts the beats that it takes. A beat taken with ``in_first``
starts a new accumulator as its beat 0. An accumulator is complete when
beat 513 is taken with ``in_last``. Any other combination is a framing
error: ``in_last`` on a beat other than 513, beat 513 without ``in_last``,
``in_first`` on a beat other than 0, a beat without ``in_first`` where beat 0
is due, or ``in_first`` and ``in_last`` on one beat. Each framing error is counted once in ``FRAME_ERRORS`` and discards
the partial accumulator.

After a framing error the unit takes and drops every beat until one arrives
with ``in_first``, which it takes as beat 0. The beat that shows the error is
dropped too, except an ``in_first`` in mid-accumulator while
``CTRL.ENABLE`` is 1, which is taken as beat 0 of the next accumulator. Beats
dropped while the unit waits for ``in_first`` are not counted as errors.
A beat with both ``in_first`` and ``in_last`` is one framing error wherever
it arrives, and is dropped.
After a core reset the unit drops beats in the same way. The accumulator
that follows a discarded one uses the same bank and body-tap set.

A discarded accumulator produces no result beat. An accumulator's results
depend only on its own beats: a late or stalled beat never changes them.

``in_ready`` is low:

- while the core is in reset. The reset takes effect 2 clk cycles after
  ``rst_n`` is sampled low, and beats taken in those 2 cycles belong to an
  accumulator that the reset discards;
- at beat 0 or while dropping beats, when ``CTRL.ENABLE`` is 0 or both
  body-tap sets hold accumulators whose body terms the hub has not yet
  computed;
- at beat 2, until the segment bank that the accumulator will use has been
  released by the sequencer. The sequencer releases the bank at the edge at
  which it issues the bank's last read slot, and ``in_ready`` rises at beat 2
  at the next edge.

Otherwise ``in_ready`` is high, and the engine may hold ``in_valid`` low for
any number of cycles between beats. Results are computed only after the
whole accumulator, beat 513 included, has been taken.

The sequencer starts an accumulator when its bank is full and the previous
accumulator's final slot has been issued, whatever the credits. The hub then
computes the body terms within 160 cycles and frees the tap set. A beat-0
hold for a tap set therefore needs two loaded accumulators that have not
started, which the two banks do not allow, and STATUS has no bit for it.

At one table per pass, with ``in_valid`` always high, the unit takes an
accumulator's 514 beats in 514 cycles and then waits at beat 2 of the next
one until its bank is released, so it takes 514 beats in every 1,024
cycles.

Result streams
--------------

At ``TABLES_PER_PASS = 1``, the configuration built, each accumulator gives
4 x 256 beats on every stream: for each pass p (table p), one mask beat for
each offset o from 0 to 255 in order. The body b'_p of the pass's table rides
in word 2 of stream 0 in the pass's last beat (offset 255). At
``TABLES_PER_PASS = 2`` each accumulator gives 2 x 257 beats: for each pass p
(tables 2p and 2p+1), 256 mask beats for offsets 0 to 255, then one body beat.
The four streams send their beats in the same cycles.

A mask beat on stream K at offset o carries the extracted values of lane K,
that is of segments 2K and 2K+1. With X_t(p) = C_t[0] for p = 0 and
X_t(p) = -C_t[p] otherwise (X_t(p) equals a'_t[(N - p) mod N]):

.. list-table::
   :header-rows: 1

   * - Word
     - TABLES_PER_PASS = 1, pass p
     - TABLES_PER_PASS = 2, pass p
   * - 0
     - X_p(256 (2K) + o)
     - X_(2p)(256 (2K) + o)
   * - 1
     - X_p(256 (2K+1) + o)
     - X_(2p)(256 (2K+1) + o)
   * - 2
     - b'_p on stream 0 at o = 255, else 0
     - X_(2p+1)(256 (2K) + o)
   * - 3
     - 0
     - X_(2p+1)(256 (2K+1) + o)

At ``TABLES_PER_PASS = 2`` a body beat carries b' of the pass's tables on
stream 0, b'_(2p) in word 0 and b'_(2p+1) in word 2. Every other word of a
body beat, on every stream, is 0. ``resK_last`` is high on the final beat of
each accumulator: the beat of pass 3 at offset 255 at ``TABLES_PER_PASS =
1``, the body beat of pass 1 at ``TABLES_PER_PASS = 2``.

Latency
-------

The read of a lane's segment SRAM reaches the result port in exactly 8 clk
cycles: the SRAM samples the read at edge E0, and the beat is presented on
the result port from edge E8. The key-switch array times its key prefetch to
this bound.

Seen from the ports, when the lanes are idle and every stream holds a
credit, the first mask beat of an accumulator is presented 12 cycles after
the edge at which its beat 513 is taken: beat 513 is taken at edge L and
``resK_valid`` is high after edge L + 12. The first slot of an accumulator
is issued at the later of edge L + 2 and the edge after the previous
accumulator's final slot, once every stream holds a credit.

Credits
-------

A stream sends a beat only with a credit. The sequencer issues a slot (one
offset of one pass, or a body beat at ``TABLES_PER_PASS = 2``) only when every stream has a credit, and
each slot takes one credit from every stream. The credit counters hold up to
63 credits each. A receiver gives at most 63 credits in all to one stream.

A pulse on ``resK_credit`` sampled at edge t is usable for an issue at edge
t + 2, and an issue at edge I gives the beat on the port from edge I + 10.
A receiver that returns a credit in the same cycle in which it sees the beat
(sampled at edge I + 11) therefore closes the loop in 13 cycles, so 13
credits a stream sustain one beat every cycle. Each further cycle that the
receiver takes to return a credit needs one more credit.

``resK_up`` is low while the core is in reset and rises 1 to 3 cycles after
the core leaves reset, once the credit counter is live at zero. While
``resK_up`` is low, ``resK_credit`` is ignored. When ``resK_up`` falls, the
receiver drops any accumulator of which it has not received the beat with
``resK_last``, and treats every credit that it had given as void. After
``resK_up`` rises, the receiver sends one credit for each free slot, and
then one more as each beat kept from before the reset drains.

Throughput
----------

With ``in_valid`` always high and every credit returned in the cycle of its
beat, an accumulator's results are sent every 1,024 cycles at
``TABLES_PER_PASS = 1``, set by compute, and every 514 cycles at
``TABLES_PER_PASS = 2``, set by ingress. Segment SRAMs are ping-pong banks:
one is loaded while the other is read. The body taps are held apart from the banks, in two sets, so the next
accumulator's body beats are taken while the previous one still waits for
its start, and ingress then waits at beat 2 for the bank.

Register map
------------

Registers are 32 bits wide at 4-byte aligned byte addresses. Reads of
unmapped addresses return 0 with ``SLVERR``, and writes to them are ignored
with ``SLVERR``. Writes to read-only registers are ignored with ``OKAY``.
``s_axi_wstrb`` selects the bytes written. Unaligned address bits 1:0 are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0000
     - bit 0 ENABLE: accept new accumulators at ingress. Bit 1 CLEAR: write 1
       to clear both counters, reads 0; a count in the same cycle is lost. Other bits read 0.
   * - 0x004
     - TABLE_SELECT
     - RW
     - 0x0302_0100
     - bits ``8t+7:8t``: index (0 to 255) of the factor used for table t.
   * - 0x008
     - STATUS
     - RO
     - 0
     - bit 0 WAITING: ingress holds beat 2 of an accumulator, the start of
       its segment buffer, because the bank has not been released (live). Bit 1: reserved, reads 0. Bit 2 ACTIVE: an
       accumulator has started and its final slot has not been issued
       (live). Other bits read 0.
   * - 0x00C
     - ACC_COUNT
     - RO
     - 0
     - accumulators whose final slot has been issued, modulo 2^32.
   * - 0x010
     - FRAME_ERRORS
     - RO
     - 0
     - framing errors counted at ingress, modulo 2^32.
   * - 0x400 + 4i
     - FACTOR[i], i = 0 to 255
     - RW
     - not reset
     - bits ``4j+3:4j``: weight w_j of tap j, two's complement.

CTRL, TABLE_SELECT and the counters are core registers: ``rst_n`` resets
them and ``axi_rst_n`` does not. The factors are held in the factor SRAM,
which no reset clears.

Every register access, read or write, is carried out by the core. The
register port takes one transaction at a time, a write before a read when
both are presented in the same cycle, and holds it until the core has
completed it. The response is registered 2 ``axi_clk`` cycles after the
address handshake, 3 for a factor, and a factor access that meets a factor
fetch waits for it. A factor write is a read-modify-write of the SRAM row
that holds factors 2r and 2r+1. A read returns the core registers as they
are one ``clk`` edge after the ``axi_clk`` edge at which the register port
takes it. The counters add an event at the edge after it, so ACC_COUNT
includes every accumulator whose final slot was issued at or before the edge
that takes the read, and FRAME_ERRORS every framing error shown by a beat
taken at or before that edge.

Configuration sampling
----------------------

TABLE_SELECT is sampled in the cycle after beat 0 of an accumulator is
taken. A TABLE_SELECT write whose response was given before beat 0 was taken
is used, one accepted on the register port after it is not, and for one in
between the order is free. The four selected factors are read from the
factor SRAM within 8 clk cycles after the edge at which beat 0 is taken. The accumulator uses those four factors in every pass.
Changing TABLE_SELECT or a factor later never changes an accumulator
already started. A factor write whose response was given before beat 0 was
taken is seen by that accumulator. A factor write accepted on the register
port more than 8 clk cycles after beat 0 was taken is not. For a write in
between the order is free: either the old or the new factor is used, never a
mix of the two. CTRL.ENABLE is looked at only at beat 0, at an ``in_first`` in
mid-accumulator and while dropping beats.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 1 clk cycle
     - From 2 cycles after it is sampled low until 2 cycles after it is
       sampled high, every core register is held at reset: ``in_ready``,
       ``resK_valid`` and ``resK_up`` are low, partial and loaded
       accumulators are discarded, credits are zero, CTRL, TABLE_SELECT and
       the counters return to their reset values. Factors are kept. A
       register-port transaction in progress is held and carried out once
       the core leaves reset, and the register port accepts no new one
       while the core is in reset.
   * - ``axi_rst_n``
     - 1 axi_clk cycle
     - From 1 axi_clk cycle after it is sampled low until 1 axi_clk cycle
       after it is sampled high, the register port accepts nothing and gives
       no response. A transaction the core has already taken is completed
       in the core and its response is dropped. The core keeps running on
       its configuration.

Both resets may be asserted together or alone, at any time. The first access
after either reset ends is served normally. When both are asserted together,
a transaction in flight is either carried out whole or not at all, and is
not answered.

The register port accepts a new transaction only after the core has
finished the one before it, so no response from before an AXI reset can be
given after it.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Factor fetch at beat 0 and a register-port access to the factor SRAM
     - The fetch goes first; the access waits.
   * - TABLE_SELECT written while an accumulator is loaded or computed
     - The accumulator keeps the factors it fetched. The next beat 0 uses
       the new value.
   * - A factor rewritten while an accumulator that selects it is loaded or
       computed
     - As in Configuration sampling.
   * - CTRL.ENABLE cleared mid-accumulator
     - The accumulator is completed; no new one starts.
   * - AXI write and read presented together
     - The write is taken first.
   * - ``rst_n`` during a register-port transaction
     - The transaction is held and completed after the core reset.
   * - ``axi_rst_n`` during a register-port transaction
     - See Resets.

Revision 2
----------

Revision 2 is the base design with the two changes of Specification, ECO
provisions. Its RTL and testbench are the base's with the patches in
``eco/rev2/`` applied to a copy (``make rev2-sources``). Everything in this
chapter holds for revision 2 as well, except what this section states.

Rounding
~~~~~~~~

Every mask word of a result beat carries X_t(p) of Result streams rounded
half up to its top 16 bits, that is (X_t(p) + 2^47) modulo 2^64 with bits
47 to 0 cleared. A tie rounds up, whatever the sign of the value, and a
value of 0xFFFF_8000_0000_0000 or more rounds up to 0. Body words are not
rounded. The beat format, the latency and the throughput are the base's.

Register map
~~~~~~~~~~~~

The revision-2 register map awaits the customer's approval. It differs from
the base's in STATUS alone.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x008
     - STATUS
     - RO, bit 1 W1C
     - 0
     - bit 0 WAITING as in the base. Bit 1 OVERRUN: ingress has started an
       accumulator's segment buffer before the lanes released it (sticky).
       Write 1 to bit 1 with ``s_axi_wstrb[0]`` high to clear it; a write
       of 0, or without that strobe, leaves it. Bit 2 ACTIVE as in the base.
       Other bits read 0, and writes to them are ignored with ``OKAY``.

A cycle that ends at clk edge E with ``in_valid`` high and ``in_ready`` low
at beat 2 sets OVERRUN at edge E + 1. A write of 1 to bit 1 clears it at
the second clk edge after the ``axi_clk`` edge at which the register port
takes the write. When the set and the clear fall on the same edge, OVERRUN
stays set. A read returns the flag as it is one clk edge after the edge at
which the register port takes the read.

``rst_n`` clears OVERRUN like every core register. ``axi_rst_n`` clears it
too, at every clk edge after the ``axi_clk`` edge at which it is sampled low
up to the one at which it is sampled high, while the core runs on. A wait at
beat 2 in that time leaves no trace in OVERRUN.

At one table per pass the unit takes 514 beats in every 1,024 cycles
(Ingress), so an engine that holds ``in_valid`` high waits at beat 2 of
every accumulator after the second, and OVERRUN is set in normal operation.
It stays clear while accumulators start at least 1,024 cycles apart, which
is the rate at which the lanes release the banks. Whether the flag is to
mark this wait at all is the question that goes to the customer with the
map.
