Isabela-GRE interface
=====================

Isabela-GRE scores candidate MU-MIMO groups against 32 stored channel
estimates. The channel estimator loads the estimates over the ingest port on
its own clock. The scheduler sends candidate groups and configuration packets
over the request port and collects one result word per group from the result
port. Every port is a valid/ready handshake: a transfer takes place on a
rising edge of the port's clock at which both valid and ready are 1. A source
that raises valid must hold valid and its data until the transfer. Ready may
rise and fall at any time.

Ports
-----

========================  ====  =====  =======  ==============================================
Port                      Dir   Width  Clock    Function
========================  ====  =====  =======  ==============================================
``clk``                   in    1               core clock, 800 MHz
``rst_n``                 in    1               core reset, active low, asynchronous assertion
``clk_ing``               in    1               ingest clock, 491.52 MHz, asynchronous to clk
``rst_ing_n``             in    1               ingest reset, active low
``ing_valid``             in    1      clk_ing  ingest beat valid
``ing_ready``             out   1      clk_ing  ingest beat accepted
``ing_addr``              in    9      clk_ing  user [8:4], antenna quad [3:0]
``ing_data``              in    128    clk_ing  four antennas of one user
``req_valid``             in    1      clk      request word valid
``req_ready``             out   1      clk      request word accepted
``req_data``              in    64     clk      candidate group or configuration packet
``res_valid``             out   1      clk      result word valid
``res_ready``             in    1      clk      result word taken
``res_data``              out   64     clk      result word
``test_mode``             in    1               scan test mode, 0 in functional use
``scan_en``               in    1      clk      scan shift enable, 0 in functional use
``scan_in``               in    8      clk      scan chain inputs
``scan_out``              out   8      clk      scan chain outputs
========================  ====  =====  =======  ==============================================

Ingest pins lie on the west edge. Request, result, clock, reset and test pins
lie on the east edge, except ``clk_ing`` and ``rst_ing_n``, which lie on the
west edge with the ingest port.

Channel estimates
-----------------

A channel estimate holds 64 antennas of one user. Each antenna is a complex
value with a 16-bit signed I and a 16-bit signed Q component. An ingest beat
carries one antenna quad, which is the four antennas 4q to 4q+3 of user u,
where u = ``ing_addr[8:4]`` and q = ``ing_addr[3:0]``.

==============  ======================
ing_data bits   Contents
==============  ======================
[15:0]          antenna 4q, I
[31:16]         antenna 4q, Q
[47:32]         antenna 4q+1, I
[63:48]         antenna 4q+1, Q
[79:64]         antenna 4q+2, I
[95:80]         antenna 4q+2, Q
[111:96]        antenna 4q+3, I
[127:112]       antenna 4q+3, Q
==============  ======================

A user is loaded by 16 beats, one for each quad, with quad 0 first and quad
15 last (see Block exponent). A group that reads a user whose load is
incomplete scores a mixture of the old and new quads.

A full channel set is 512 beats. The port accepts one beat in every clk_ing
cycle while the ingest queue has room (see Ingest queue). ``ing_ready`` is 0
while ``rst_ing_n`` is low and, in a core reset, from the fourth clk_ing edge
after ``rst_n`` falls (see Resets).

Block exponent
--------------

The block keeps two 4-bit exponents for each user:

- The running exponent is set at a write of quad 0 to the leading-sign count of
  that beat. At a write of any other quad it becomes the smaller of its value
  and the beat's leading-sign count.
- The committed exponent takes the new running exponent at every write of
  quad 15. At a write of quads 1 to 14 it becomes the smaller of its value and
  the beat's leading-sign count.

The leading-sign count of a 16-bit value is the number of bits below the sign
bit that equal the sign bit, from 0 to 15. A beat's count is the smallest over
its eight components. The user's exponent e is the smaller of the running and
the committed exponent. Both are 0 after a core reset.

A member's exponent is taken once, at the start of its first pass (see the
specification, Pass schedule), and kept with the member.

The exponent covers a stored quad if the quad's leading-sign count is e or
more. Every stored quad is covered at every moment, with one exception. A
write of quad 15 sets the committed exponent from the quads written since the
last write of quad 0 alone, so a quad that was not written between those two
writes can be missed, and the first pass can then overflow. A load that
writes quad 0 first and quad 15 last, with the other quads in any order
between, is therefore covered at every moment. So are a partial load that
writes neither quad 0 nor quad 15 and a load that a reset cut short, once it
is repeated from quad 0. A write of quad 15 is outside the supported use
unless each of quads 1 to 14 has been written since the last write of quad 0
(a partial load of quads 0 and 15, for example, is not supported).

Write order and groups in flight
--------------------------------

Beats are written into the channel memories in the order in which they were
accepted. A beat for user u is held in the ingest queue while either context
is in the first pass of a member whose user is u. Each member therefore reads
a fixed copy of its channel, in which each quad is either the old or the new
one and no quad is torn. The copy is the channel as it stood when the
member's exponent was taken, so a quad that lands after that moment never
enters the pass.

A group sees a load completely if the group is accepted on the request port at
least 256 clk cycles after the last beat of the load was accepted on the
ingest port and no ingest beat was accepted in between, and clk_ing has given
at least one edge after that beat. For a group that
overlaps a load of one of its users, the order is free: each member scores a
channel made of whole quads of the two loads, and its exponent covers both.
A load of one beat thus leaves exactly two outcomes for a member on that
user: the old channel with the old exponent, or the new channel with the new
exponent. Rewriting a user with the data that it already holds changes no
result until its quad 15 is written. From then on e is the smallest
leading-sign count of the user's quads. That is above the exponent before the
rewrite only if a partial load has replaced every quad with the smallest
count since the user's last load, because the exponents rise only at writes
of quad 0 and quad 15.

Ingest queue
------------

Accepted beats pass through an input register and an eight-entry queue,
which hold eight beats together, into a head register. From there the core
writes them in order, at most one in each clk cycle, in a cycle in which no
first pass reads the beat's bank (see the specification, Memories) and no
hold applies to its user. Beats behind a held head beat wait with it.

``ing_ready`` comes from a clk_ing register. It is 1 while fewer than eight
beats lie between the port and the head register, as the clk_ing side sees
the head through a two-stage synchronizer. The following holds when the queue
and the head register are empty, ``ing_valid`` is held at 1 from clk_ing
edge 1, and the first beat is held at the head:

======================  ======================================================
clk_ing edge            ``ing_ready``
======================  ======================================================
1 to 8                  1, and a beat is accepted at each edge
9                       a ninth beat is accepted, and ``ing_ready`` falls
after 9                 0, for as long as the head beat is held
third after W           rises, and the next beat is accepted at the fourth
======================  ======================================================

W is the clk edge at which the head beat leaves the head register. Nine
beats fit because the first beat reaches the head register, as seen from
the clk_ing side, before edge 6 at the rated clock frequencies. When W falls
very close to a clk_ing edge, the synchronizer can take one edge more.

Apart from the cycles in which its bank is read, the core stops taking beats
only under a hold, so a hold is also how a user can stall the queue. A core
reset does not stall it but empties it (see Resets). The hold timing follows
the 16-cycle slots of the pass schedule, which alternate between the two
contexts. A group is taken from the pending register at the end of a slot if
the context that owns the next slot is free and the result queue has room, and
the first pass of its member 0 fills that next slot. The hold for a first pass
starts with the pass's slot and ends with the second cycle of the slot after
it. ``req_ready`` is 1 again in the first cycle of the pass's slot, so a group
that waits with ``req_valid`` at 1 is accepted at the end of that cycle, at
clk edge A. If the context of the following slot is free, that group is taken
at edge A + 15, the hold for its first pass ends at edge A + 33, and a head
beat that no other pass holds leaves the head register at edge A + 34 if its
bank is free.

A head beat that is still held when a hold on its user ends has waited
through one hold. Until it leaves, no first pass on its user starts. At the
end of a slot, the context that owns the next slot takes no group whose
member 0 is that user, and a busy context whose next pass is the first pass
of a member on that user waits, so the next slot holds no first pass on that
user. The hold that still applies ends with the second cycle of that slot. If
the slot is left idle, the beat leaves the head register at the end of its
third cycle if its bank is free. If a first pass on another user fills it,
that pass reads bank 0 in the slot's third cycle, and a beat for bank 0
leaves at the end of the fourth. A head beat thus waits for at most two holds
and leaves at most 36 clk cycles after the first of them starts.
Single-member groups on one user, sent back to back, lose one slot in this
way for each of that user's beats that waits through a hold.

Request packets
---------------

``req_data[63:62]`` gives the packet type.

======  =========================================================
Type    Packet
======  =========================================================
00      candidate group
01      configuration
10, 11  reserved; accepted and dropped without a result
======  =========================================================

Candidate group
~~~~~~~~~~~~~~~

==============  =====================================================
req_data bits   Field
==============  =====================================================
[4:0]           user of member 0
[9:5]           user of member 1
[5m+4:5m]       user of member m, for m = 0 to 7
[42:40]         group size minus 1 (1 to 8 members)
[47:43]         reserved, ignored
[55:48]         tag, returned in the result word
[61:56]         reserved, ignored
[63:62]         00
==============  =====================================================

Members are processed in order, member 0 first. User fields above the group
size are ignored. A user may appear more than once in a group; a repeated
member is processed like any other and leaves a residual near zero. Tags are
the scheduler's own; the block does not check them for uniqueness.

Configuration
~~~~~~~~~~~~~

==============  =====================================================
req_data bits   Field
==============  =====================================================
[15:0]          ``snr_mant``, SNR scale mantissa, unsigned
[21:16]         ``snr_shift``, SNR scale shift, 0 to 63
[61:22]         reserved, ignored
[63:62]         01
==============  =====================================================

The SNR scale is S = snr_mant x 2^-snr_shift, in inverse squared channel units
(the channel's integer components). After a core reset snr_mant is 32768
and snr_shift is 40, so S = 2^-25.

A configuration packet takes effect for every group accepted after it. A group
is scored with the configuration that was current when the group was accepted,
whatever packets arrive while it is in flight.

Result word
-----------

==============  ==========================================================
res_data bits   Field
==============  ==========================================================
[23:0]          score, unsigned, in units of 2^-8 bit/s/Hz
[31:24]         reserved, 0
[39:32]         tag of the group
[42:40]         group size minus 1
[61:43]         reserved, 0
[62]            coefficient range flag: 1 if any coefficient of the group
                was out of the update shifter's range
[63]            spare status bit, 0 in this revision
==============  ==========================================================

The score is the sum over the members of their rate terms, as the
specification's Rate unit defines them. A result whose range flag is 1 has
used wrapped coefficients and is not a correct score, but it is still the
exact value that the reference model gives.

Result order and backpressure
-----------------------------

Two groups are processed at once, so results return in completion order,
which can differ from request order. A group of fewer members accepted after
a longer one can finish first. Up to four results wait inside the block while
``res_ready`` is 0. The block then stops starting groups and, once its one
pending group register is full, holds ``req_ready`` at 0. A word on
``res_data`` stays unchanged while ``res_valid`` is 1 and ``res_ready`` is 0.
Every group that is accepted returns exactly one result unless a core reset
drops it. Outside resets, ``req_ready`` is 1 exactly while the pending group
register is empty, and only a group fills it.

With ``res_ready`` at 1 and no earlier word waiting, ``res_valid`` rises for a
group's word just after clk edge T + 32(P - 1) + 41. Here T is the edge at
which the group is taken from the pending register (A + 15 in Ingest queue),
and P is the group's number of passes. The figure holds for both revisions
and every group size. Each later first pass of the group that waits for an
ingest beat (see Ingest queue) adds 32 cycles.

Configuration packets and reserved packets are accepted whenever
``req_ready`` is 1 and never wait for groups in flight.

Resets
------

Both resets are active low. Each may be asserted at any time, in any phase of
either clock, and must be held low for at least 24 ns, which covers 10 cycles
of clk_ing and 19 of clk. Below the rated frequencies a reset must also span
at least 19 clk cycles and 10 clk_ing cycles. Both clocks must run during a
reset. Either may stop at other times.

=================  ============================================================
Reset              Outcome
=================  ============================================================
``rst_n`` alone    Groups in flight and waiting results are dropped, the
                   configuration returns to its reset value and every user's
                   exponent becomes 0. ``req_ready`` and ``res_valid`` fall in
                   the cycle in which the pin falls. The ingest queue is
                   emptied on both sides: ``ing_ready`` falls within 3 clk_ing
                   edges of the pin falling, from a clk_ing register, and
                   beats accepted but not yet written are dropped. Stored
                   channels are kept.
``rst_ing_n``      ``ing_ready`` falls in the cycle in which the pin falls. The
alone              ingest queue is emptied and beats accepted but not yet
                   written are dropped. Groups in flight, results,
                   configuration, exponents and stored channels are kept.
both               Both outcomes above.
=================  ============================================================

A port accepts no transfer while the logic behind it is in reset. After the
pin rises, ``req_ready`` and ``ing_ready`` are 0 at the first three edges of
their own clock, and the first transfer can take place at the fourth. An
access in the first cycle in which ready is 1 is accepted and processed
normally. A load that a reset cut
short must be repeated from quad 0 for the user's data to be complete.

Stored channels are not cleared by any reset. A group that reads a user that
was never loaded after power-up returns a result whose score and range flag
are undefined; in the respin it can also set the low-energy status.

Test mode
---------

In functional use ``test_mode`` and ``scan_en`` are 0. With ``test_mode`` at
1 the reset pins drive the logic's resets directly, bypassing the reset
synchronizers. ``scan_en`` shifts the 8 scan chains from ``scan_in`` to
``scan_out`` and turns every clock gate on. Both clocks run at 100 MHz in
shift. In the RTL ``scan_out`` is 0; the chains are stitched in the layout.
