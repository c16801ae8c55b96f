=============================
Hatchetfish-SRR specification
=============================

.. sectnum::
   :suffix: .

Hatchetfish-SRR is the shading-rate refiner of a GPU pixel front end. It takes
coarse footprints from four rasterizer ports, flags each footprint whose depth
slopes break against its left or upper neighbour, and steers it by screen
position into one of eight pending queues. Each queue feeds one tile. A tile
tests every footprint for partial coverage, for that depth-slope
discontinuity and for a primitive boundary. A footprint that fails an enabled
test is split to full rate, and the result is repacked into 2x2 quads with
helper lanes, so that derivatives stay valid in the shader engine that the
tile feeds.

The block is built in ASAP7 for a core clock of 888 ps, as two levels. The
tile ``srr_tile`` is hardened once and placed eight times. The top ``srr_top``
holds the rasterizer ingress with the neighbour unit, the steering and
arbitration, the eight queues, the APB register block, the IEEE 1149.1 test
access port and the MBIST controller. The requirements are those of the
Hatchetfish-SRR statement of work, section 3. Ports, registers and the outcome
of every request that can meet another on one resource are given in the
Hatchetfish-SRR interface specification.

Function
========

A footprint is a 2x2 group of coarse pixels at 2x2 rate (4x4 fine pixels) or
at 4x4 rate (8x8 fine pixels). It carries a 64-bit fine-pixel coverage mask, a
boundary flag per coarse pixel, and the FP16 depth slopes ``dzdx`` and
``dzdy``. A quad record describes one 2x2 quad sent to a shader engine, at
1x1, 2x2 or 4x4 rate. A lane without coverage is a helper lane.

Each rasterizer port can deliver one footprint a cycle, so the top accepts up
to four a cycle. Each queue takes one footprint a cycle. Each tile takes one
footprint a cycle when none is split, and sends up to two quads a cycle. A
4x4-rate footprint that is fully covered and split to full rate yields 16
quads and so keeps its tile for eight cycles. Throughput is counted
in fragments, which are quad lanes sent on dispatch, helper lanes included.
Eight tiles sending two quads a cycle give 64 fragments a cycle.

The peak workload has all four rasterizer ports saturated with 4x4-rate
footprints that fail, most of them fully covered, at random positions, each
port sending one footprint to every queue in each group of eight. Every split
loop and every dispatch lane then runs every cycle, and the block sends 64
fragments a cycle. Power and IR drop are judged at this workload. With
positions drawn independently of one another, a queue receives on average
exactly what its tile takes, so its level wanders and now and then runs dry
while the ports wait at full queues, and the rate is then a little under 64.

Data formats
============

Footprint
---------

A footprint is 128 bits wide on the rasterizer ports, in the queues and at
the tile input.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - [63:0]
     - ``cov``
     - Fine-pixel coverage, bit 4q + l for quad q and lane l (section 2.2)
   * - [79:64]
     - ``dzdx``
     - Depth slope along x, FP16
   * - [95:80]
     - ``dzdy``
     - Depth slope along y, FP16
   * - [107:96]
     - ``x``
     - Upper-left corner, in units of 4 fine pixels
   * - [119:108]
     - ``y``
     - Upper-left corner, in units of 4 fine pixels
   * - [120]
     - ``rate``
     - 0 for 2x2 rate (4x4 fine pixels), 1 for 4x4 rate (8x8 fine pixels)
   * - [124:121]
     - ``boundary``
     - One flag per coarse pixel c, set where more than one primitive covers it
   * - [125]
     - ``disc``
     - Ignored on the rasterizer ports, where the neighbour unit writes it.
       In the queues and at the tile input, the discontinuity flag
   * - [127:126]
     - reserved
     - Carried unchanged into bits [127:126] of every quad of the footprint

The 12-bit position spans a 16K x 16K screen. A 4x4-rate footprint should
have even ``x`` and ``y`` (8-pixel alignment), but every position is computed
by the same rules when it does not.

Coverage, quads and coarse pixels
---------------------------------

Inside a 2x2 fine-pixel group, lane l = 2*dy + dx. At 4x4 rate a footprint
holds 16 quads, q = 4*qy + qx with qx and qy from 0 to 3, and uses all 64
coverage bits. At 2x2 rate it holds 4 quads, q = 2*qy + qx with qx and qy 0 or
1, and uses bits [15:0]. Bits [63:16] of a 2x2-rate footprint are ignored and
taken as 0 everywhere, the tests and the quad count included.

The quad bit ``qb[q]`` is the OR of ``cov[4q+3:4q]`` for q below 16 at 4x4
rate and below 4 at 2x2 rate, and 0 for every other q.

Coarse pixel c = 2*cy + cx. At 2x2 rate coarse pixel c is quad c. At 4x4 rate
it is the four quads whose (qx >> 1, qy >> 1) equals (cx, cy), taken in
ascending q as k = 0 to 3:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Coarse pixel c
     - Quads at 4x4 rate, k = 0, 1, 2, 3
   * - 0
     - 0, 1, 4, 5
   * - 1
     - 2, 3, 6, 7
   * - 2
     - 8, 9, 12, 13
   * - 3
     - 10, 11, 14, 15

Quad record
-----------

A quad record is 128 bits wide. The dispatch port carries two, lane 0 in bits
[127:0] and lane 1 in bits [255:128].

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - [63:0]
     - ``lanecov``
     - Lane l owns bits [16l+15:16l]
   * - [79:64]
     - ``dzdx``
     - Copied from the footprint
   * - [95:80]
     - ``dzdy``
     - Copied from the footprint
   * - [108:96]
     - ``qx``
     - Quad position in units of 2 fine pixels, modulo 2^13
   * - [121:109]
     - ``qy``
     - Quad position in units of 2 fine pixels, modulo 2^13
   * - [123:122]
     - ``rate``
     - 0 for 1x1, 1 for 2x2, 2 for 4x4. The value 3 is never sent
   * - [124]
     - ``last``
     - 1 on the last quad of its footprint
   * - [125]
     - ``disc``
     - The footprint's discontinuity flag, as received and whether or not the
       depth test is enabled
   * - [127:126]
     - reserved
     - Footprint bits [127:126]

Quads of a footprint
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 20 24 34

   * - Case
     - Quads sent
     - Position
     - Lane coverage
   * - Split (rate field 0)
     - One for each q with ``qb[q]`` set, in ascending q
     - qx = 2*x + qx_q, qy = 2*y + qy_q, with qx_q and qy_q from q
     - Bit 16l = ``cov[4q+l]``, all other bits 0
   * - Passing at 2x2 rate (rate field 1)
     - One
     - qx = 2*x, qy = 2*y
     - ``lanecov[16l+3:16l]`` = ``cov[4l+3:4l]``, all other bits 0
   * - Passing at 4x4 rate (rate field 2)
     - One
     - qx = 2*x, qy = 2*y
     - ``lanecov[16l+4k+j]`` = ``cov[4*q_k+j]``, q_k being quad k of coarse
       pixel l, for k and j from 0 to 3

In a passing quad, lane l is coarse pixel l. A footprint without coverage
(after the unused bits are cleared) yields no quad and never enters the
recirculation buffer.

Top pipeline
============

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Stage
     - Place
     - Work
   * - R1
     - Ingress
     - Input register on each rasterizer port
   * - N
     - Ingress
     - Neighbour unit, with the history lookup, the FP16 compares and
       ``disc`` written into bit 125 (one or more stages)
   * - R2
     - Ingress
     - Skid buffer of four slots on each port, ready from a register
   * - R3
     - Ingress
     - Steering, one round-robin arbiter and credit counter per queue, a 4:1
       data multiplexer per queue
   * - D1, D2
     - Band
     - Two registers on each queue's 128-bit bus, running east and west
   * - W
     - Queue slot
     - SRAM write
   * - Q1
     - Queue slot
     - SRAM read
   * - Q2
     - Queue slot
     - Output register, which drives the tile's ``in_valid`` and ``in_data``

All arbitration is local to the ingress, and no signal makes a round trip
across the band within one cycle.

Ingress
-------

Each rasterizer port has a valid and ready handshake, and one footprint
transfers at every clock edge at which both are high. Ready comes from a
register, which is high while the port's skid buffer can take every footprint
that may still be on its way from the port. That is the R1 register, each
stage of the neighbour unit and one more for the ready register itself, so
the buffer holds at least that many entries and never overflows. The ready
register's output is ANDed with the core reset synchronizer's output and with
a register of ``cfg_ok`` (section 7) and the inverse of the MBIST block
(section 8), so ready falls at once with the core reset and one cycle after
``cfg_ok`` falls or the MBIST block rises.

Neighbour unit
--------------

The depth-slope test compares a footprint with its left and upper neighbours.
Steering sends many neighbours to other queues, so the comparison is made at
the ingress, where every footprint passes, and its result travels to the tile
in bit 125.

The unit keeps a history of the 16 footprints most recently accepted over all
four ports, each with ``x``, ``y``, ``rate``, ``dzdx`` and ``dzdy``.
Footprints accepted in one cycle enter the history in port order, port 3 last,
so port 3's entry is the newest of that cycle. The history is emptied by the
core reset.

For a footprint accepted in cycle n, the unit looks for its left neighbour at
(x - s, y) and its upper neighbour at (x, y - s), each at the same rate as the
footprint, with s = 1 at 2x2 rate and s = 2 at 4x4 rate. The subtraction wraps
around in 12 bits. Only footprints accepted before cycle n are searched, so a
footprint accepted in the same cycle on another port is never found. Where
several entries match, the newest is taken. Then::

   disc = (left found  and (|dzdx - dzdx_left|  > thr_x or |dzdy - dzdy_left|  > thr_y))
       or (upper found and (|dzdx - dzdx_upper| > thr_x or |dzdy - dzdy_upper| > thr_y))

The thresholds ``thr_x`` and ``thr_y`` come from the core's captured
configuration set. The compares are exact. Every finite FP16 value,
subnormals included, is a multiple of 2^-24 below 2^16 in magnitude, so it
converts exactly into a signed fixed-point number with 24 fraction bits (41
bits). The difference is formed exactly, and its magnitude is compared with the
magnitude of the threshold, whose sign bit is ignored. A difference equal to
the threshold does not fire. Infinite and NaN slopes and thresholds are handled
as in the Hatchetfish-SRR interface specification, section 5.8.

The unit writes ``disc`` into bit 125 of the footprint and never stalls. The
number of its stages is fixed in the RTL, and the skid buffer's depth follows
from it as described in section 3.1.

Steering
--------

Steering interleaves screen squares over the eight queues, with a row offset
of three so that vertically adjacent squares go to different queues. The
square size comes from ``CTRL`` (the interface specification, section 3).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Square size field
     - Square
     - Shift sh (units of 4 pixels)
   * - 0
     - 8 pixels
     - 1
   * - 1
     - 16 pixels
     - 2
   * - 2 or 3
     - 32 pixels
     - 3

The footprint goes to queue ((x >> sh) + 3*(y >> sh)) mod 8, and queue i feeds
tile i. Eight consecutive squares along a row cover all eight queues.

Arbitration and queue credits
-----------------------------

Each port's skid buffer holds four footprints in slots. The port offers the
arbiter its oldest footprint whose queue has a credit, and that footprint
requests the one queue that steering names, so a port is granted at most once
a cycle. Each queue grants at most one port a cycle, round-robin among the
ports that request it. Its pointer starts at port 0 after the core reset and
moves past the port just granted. Up to four footprints leave the ingress in a
cycle when they go to different queues. A footprint that waits for a queue
without credits does not hold back the port's later footprints for other
queues. Footprints from one port to one queue keep their order, and footprints
from one port to different queues may pass each other.

A grant needs a credit of the queue. The arbiter holds one counter per queue
that starts at 128, the number of entries, so a granted footprint always finds
a free entry. A grant spends a credit. A credit comes back, through two
registers, when the slot reads an entry, so the counter can never exceed 128.
The loop from a grant through D1, D2, the write, the earliest read and the two
return registers is about eight cycles, far below 128, so the credits never
limit a queue that is being drained at one footprint a cycle. A queue is
limited by its credits only when its tile stops taking footprints.

Queue slots
-----------

Each slot holds its queue in ``srr_queue_ram``, a 128-bit wrapper of two
``fakeregfile_128x64`` macros (``u_lo`` holds bits [63:0] and ``u_hi`` bits
[127:64]) with an MBIST collar. The collar multiplexes the SRAM inputs and
compares the outputs during a test. In functional mode the wrapper ties the
write mask to all ones. Both SRAM clocks are ``clk``. A read is synchronous,
with data after the clock edge, held until the next read.

A slot writes at most one entry and reads at most one entry a cycle. It reads
when the queue is not empty and it holds a tile credit (section 4.1), and
never reads the entry that it writes in the same cycle. The read data is
registered in Q2, which drives the tile's input. The slot also registers the
core reset for its tile (the tile's ``rst_n``) and the test enables (the
tile's ``cfg_test_enable``), so every functional signal into a tile leaves a
register in the slot above it.

Tile pipeline
=============

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - Input
     - Input register, input buffer of ``IN_DEPTH`` entries, ``in_credit``
   * - Test
     - Quad bits, partial-coverage, depth and boundary tests, split decision
   * - Split
     - Rate and quad mask, write into the recirculation buffer (bypassed when
       empty)
   * - Loop
     - Head and next registers, first-two pick, mask update
   * - Form
     - Two quad records with position, rate, lane coverage and last flag
   * - Dispatch
     - Output registers and the dispatch credit counter

Every functional tile port is registered inside the tile. Inputs enter a flop
right after the port, and outputs leave a flop, except ``in_credit``, which is
a flop ANDed with the ``rst_n`` port. The clock, ``scan_en``, ``test_mode``
and the chain ends are exempt, because a register on ``scan_en`` or
``test_mode`` would itself become a scan flop and carry chain data in shift.

Input buffer and tile credits
-----------------------------

The input buffer holds ``IN_DEPTH`` = 8 footprints. The slot keeps a credit
counter for its tile that starts at 8, spends one for each footprint that it
sends and gets one back for each ``in_credit`` pulse, which the tile sends when
an entry leaves the buffer. The slot never sends without a credit.

The buffer must cover the credit's round trip, so that the tile never waits
for a footprint while the queue holds one. The loop takes six clock edges:

#. the tile frees an entry and sets its ``in_credit`` flop,
#. the slot adds the credit to its counter,
#. the slot reads the SRAM,
#. Q2 takes the read data and drives ``in_valid`` and ``in_data``,
#. the tile's input register takes the footprint,
#. the footprint is written into the input buffer.

Six entries are therefore needed to take one footprint every cycle. Eight
leave two for a further register on this path, should timing need one.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Test
     - Enable
     - Fires when
   * - Partial
     - ``cfg_test_enable[0]``
     - Some coarse pixel is partly covered, with more than none and fewer
       than all of its fine bits set (16 at 4x4 rate, 4 at 2x2 rate)
   * - Depth
     - ``cfg_test_enable[1]``
     - ``disc`` (bit 125) is 1
   * - Boundary
     - ``cfg_test_enable[2]``
     - Any boundary flag (bits [124:121]) is 1

A footprint fails when any enabled test fires. A coarse pixel without coverage
does not fire the partial test, and becomes a helper lane.

Split
-----

A failing footprint is split to full rate (1x1). Its entry in the loop carries
the quad mask ``qb``, with up to 16 bits at 4x4 rate and up to 4 at 2x2 rate.
A passing footprint becomes an entry with a one-bit mask that yields one quad
at its own rate. Every footprint with coverage passes through the
recirculation buffer in order, and the buffer is bypassed when it is empty.
Its depth ``RECIRC_DEPTH`` is a parameter, set to 10 at the first synthesis
as the value in the accepted range of 4 to 10 that comes nearest the planned
tile size (section 11.1). Neither an instance nor a testbench overrides it.

A footprint without coverage leaves the test register at the next edge, whether
or not the split register can take an entry, and is dropped there, so it never
holds up the footprint behind it and takes no place beyond the input buffer.
With its dispatch port stalled, a tile holds 22 footprints with coverage: 8 in
the input buffer, one each in the test and split registers, 10 in the
recirculation buffer and one each in head and next.

Loop
----

The loop is fixed at one cycle, because a second cycle would halve the
fragment rate on edges. Its state is a head register and a next register,
which sit together beside the pick logic. The next register holds an entry
only while the head does. Each cycle the pick takes the first two set bits of
the head's mask followed by the next entry's mask. Lane 0 takes the first and
lane 1 the second, so lane 1 takes the next footprint's first quad when the
head has one left, and footprints with odd quad counts keep both lanes busy.
The number of quads picked is also limited by the dispatch credits (section
4.5).

The registers are then updated by the first of these rules that applies. The
buffer's front is its oldest entry or, with the buffer empty, the entry that
the split stage delivers in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - After the pick
     - Head becomes
     - Next becomes
   * - The head keeps bits
     - The head less its picked bits
     - Unchanged, or the buffer's front if next was empty
   * - The head empties and next keeps bits
     - Next less its picked bit
     - The buffer's front
   * - Head and next are both empty
     - The buffer's front (the entry that would have entered next)
     - Empty for this cycle, and refilled from the buffer in the following
       cycle

A quad carries ``last`` when it takes the last set bit of its footprint's
mask. Quads leave in footprint order and, within a footprint, in ascending q.
For example, with footprint A holding three quads, B one and C two, and
credits available, the lanes carry (A0, A1), then (A2, B0), after which head
and next are both empty, and then (C0, C1).

Dispatch
--------

Each cycle the tile sends zero, one or two quads on ``disp_valid`` and
``disp_quad``, lane 0 always being used first and holding the earlier quad.
The port is credit based, and the tile's credit counter starts at 0 after the
core reset. The encoding, the counter's rules and the receiver's duties are
given in the Hatchetfish-SRR interface specification, section 1.2.

Each lane's quad register loads only with a quad of that lane: while a lane's
valid bit is 0, its half of ``disp_quad`` holds the last quad that the lane
carried, and all zeros from the core reset until the lane's first quad. The
interface specification leaves a lane's record undefined while its valid bit
is 0, so no receiver may rely on this; the tile holds it so that the bus does
not toggle without traffic.

Latency and throughput
----------------------

From a footprint's arrival in the tile's input register (cycle 0) to its first
quad on ``disp_valid`` takes at most 12 cycles without contention. The RTL
takes 6: input buffer, test, split, loop, pick and dispatch registers. Without contention means an empty loop and enough dispatch credits.
Throughput is as given in section 1.

Clocks, modes and crossings
===========================

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 64

   * - Clock
     - Port
     - Period
     - Domain
   * - Core
     - ``clk``
     - 888 ps
     - Ingress, neighbour unit, steering, queues, slots, tiles, MBIST
       controller
   * - APB
     - ``pclk``
     - 10 ns
     - APB register block, the ``pclk`` side of the configuration transfer
   * - Test
     - ``tck``
     - 10 ns
     - Test access port

The core period is 1/1.125 GHz rounded down to whole picoseconds, so it is no
easier than the required clock. The three clocks are asynchronous to each
other. Setup is timed at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip
variation and hold also at the fast corner, with an uncertainty of 27 ps for
setup and 8 ps for hold.

The top's clock tree drives each tile's ``clk`` pin early by the tile's own
insertion delay, taken from the tile's timing view, so that the tile's
registers, the slot registers and the ingress registers share one arrival. The
tree is balanced on estimated wires; on the routed top, each leaf buffer whose
registers lie outside a 12 ps window around the registers' median arrival takes
a slower or faster threshold voltage of the same cell, which moves no wire (the
top's closure record, section Clock leaves on the routed top). The
SRAM clock pins are fed about 50 ps ahead of that arrival from a branch of
their own, because the SRAM needs 50 ps of hold at every pin (an estimate on
the SRAM's typical-only model). Every clock gate is an ``ICGx*`` cell behind
``srr_clock_gate``, with its test enable on ``scan_en``. A clock gate in front
of flops that have a reset is enabled while that reset is asserted, because
the resets are synchronous (section 6).

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``clk`` 888 ps, ``pclk`` 10 ns, ``tck`` 10 ns
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - The tester drives ``clk`` and ``pclk`` at 10 ns, ``tck`` 10 ns

Scan capture is timed in ``func``. Every signal that crosses between clocks
goes through a two-flop synchronizer or is held still while a synchronized
qualifier stands:

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Signal
     - From, to
     - Crossing
   * - Transfer register (``CTRL`` fields and ``THRESH``, 37 bits)
     - ``pclk`` to ``clk``
     - Held still from request to acknowledge, captured only while the
       synchronized request stands
   * - Request
     - ``pclk`` to ``clk``
     - Two-flop synchronizer
   * - Acknowledge
     - ``clk`` to ``pclk``
     - Two-flop synchronizer
   * - ``cfg_ok`` (the core's request for a set is its inverse)
     - ``clk`` to ``pclk``
     - Two-flop synchronizer
   * - ``pclk`` domain in reset
     - ``pclk`` to ``clk``
     - Two-flop synchronizer of the ``presetn`` synchronizer's output
   * - MBIST run
     - ``tck`` to ``clk``
     - Two-flop synchronizer
   * - MBIST done
     - ``clk`` to ``tck``
     - Two-flop synchronizer on a held level
   * - MBIST fail bits
     - ``clk`` to ``tck``
     - Held still while done stands, and read only while the synchronized done
       is 1

Resets
======

Reset path
----------

The resets ``rst_n`` (``clk``), ``presetn`` (``pclk``) and ``trst_n``
(``tck``) are asynchronous inputs, active low. ``rst_n`` and ``presetn`` each
pass through their own ``srr_reset_sync``, two flops that assert at once and
release on the second edge of their clock. With ``test_mode`` = 1 the
synchronizer passes the pin straight through. Every flop behind these
synchronizers uses a synchronous reset, so that every one of them can be an
ASAP7 scan flop, which has no asynchronous reset. Because a synchronous reset
acts one edge late, every ready and credit output is also ANDed with the
synchronizer's output, so no port accepts a transfer once the logic behind it
is in reset.

``trst_n`` resets the TAP's flops, which stay out of the scan chains
(section 9), directly and asynchronously, as IEEE 1149.1 has it, so it acts
as it falls, with or without ``tck``. In Test-Logic-Reset every TAP flop but
the lowest state bit takes its reset value again at the next edge, so a
release of ``trst_n`` near a ``tck`` edge leaves the controller in
Test-Logic-Reset or Run-Test/Idle and nothing else.

The top sends the core reset to each tile through a register in the tile's
slot. The tile registers it once more and uses that copy as the synchronous
reset of all its flops. Its ``in_credit`` is also ANDed with its ``rst_n``
port. A tile's flops are therefore cleared at the third ``clk`` edge after
``rst_n`` falls at the top, and the rest of the core domain at the first.
After ``rst_n`` rises, the core domain leaves reset at the second edge and each
tile at the fourth, so a tile's flops first act out of reset at the fifth edge:
a dispatch credit present at the fifth edge is the first that the tile counts,
and one present at an earlier edge is lost.

``clk`` and ``pclk`` must run while their resets are asserted, and their
minimum lengths below count edges of the running clock. Resets may be applied
in any order and may overlap.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Reset
     - Minimum low
     - What it must clear
   * - ``rst_n``
     - 16 ``clk`` cycles
     - The core domain is cleared at the first edge and the tiles at the
       third, through the slot register and the tile's own register. The
       remaining thirteen cycles are margin, and they let a dispatch receiver
       that resets from the same pin empty its buffer before traffic resumes
       (the interface specification, section 1.2).
   * - ``presetn``
     - 4 ``pclk`` cycles
     - The ``pclk`` domain is cleared at the first edge. The in-reset level
       then reaches ``clk`` through two flops and holds ``cfg_ok`` low for
       at least the remaining three cycles (about 33 core cycles at 888 ps,
       15 at 2 ns). That covers a capture already under way in the core and
       the delay before it could set ``cfg_ok``, and lets the core drop its
       acknowledge before the ``pclk`` side leaves reset.
   * - ``trst_n``
     - 40 ns (4 ``tck`` periods)
     - The TAP controller, its instruction and shift registers, the MBIST run
       bit and ``tap_tdo``'s flop are cleared as ``trst_n`` falls, whether or
       not ``tck`` runs. The run level of 0 reaches ``clk`` through two
       flops, within three ``clk`` cycles. The rest is margin.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 20 40

   * - Reset
     - Cleared
     - Kept
     - Effect
   * - ``rst_n``
     - Ingress and neighbour history, skid buffers, arbiter (queue credits back
       to their starting count), queue pointers (queues empty), slots (tile
       credits back to their starting count), the core side of the
       configuration transfer, ``cfg_ok``, the MBIST controller with done,
       and through the slots every tile (input and recirculation buffers,
       loop, dispatch credit counter)
     - APB registers, the ``pclk`` side of the transfer, the TAP and its run
       bit, the MBIST fail bits (read 0 while done is 0), SRAM contents
       (unused, since the queues are empty)
     - Rasterizer ready falls at once and every footprint in the block is
       lost. After release the core asks for a configuration set, captures
       the APB registers' values and raises ready once ``cfg_ok`` is set
       (section 7). An MBIST run does not start again while the run bit stays
       1, and ready stays low until the run bit is 0.
   * - ``presetn``
     - APB registers to their reset values, the pending bit and the
       ``pclk`` side of the transfer
     - The transfer register, the core's shadow set until the next capture,
       every footprint already accepted, the TAP
     - ``apb_pready`` falls at once and rasterizer ready by the fourth
       ``clk`` edge (the fifth, if the fall comes too close to the first),
       and both stay low during the reset. On release the pending bit is
       set, a transfer carries the reset values to the core, and ready
       returns once ``cfg_ok`` is set again.
       Footprints already accepted are finished meanwhile with the set the
       core holds.
   * - ``trst_n``
     - TAP controller (instruction ``IDCODE``), the run bit, ``tap_tdo``
     - Everything on ``clk`` and ``pclk``, done and fail
     - A run that is waiting or in progress is aborted. After a finished run,
       the queues are released and traffic resumes.

The outcome of each reset during each phase of a transfer between clocks is
given in the interface specification, section 5.7.

Configuration transfer
======================

The thresholds, test enables and square size are written over APB into the
registers ``CTRL`` and ``THRESH`` (the interface specification, section 3) and
move to the core as a complete set by a four-phase handshake. The core uses
only its captured shadow set, which goes to the steering, to the neighbour
unit and to each slot's configuration register, and from there to the tile's
``cfg_test_enable``.

The ``pclk`` side holds a pending bit. A write of ``COMMIT`` sets it, leaving
the ``pclk`` reset sets it, and so does the core's request, which is the
inverse of ``cfg_ok`` synchronized into ``pclk``. When a set and a clear of
the pending bit fall on one edge, the set wins. The ``pclk`` side is idle when
its request and its synchronized acknowledge are both 0. When it is idle with
the bit pending, it copies ``CTRL`` and ``THRESH`` into the transfer register,
clears the pending bit and raises the request. The handshake then runs:

#. The core sees the synchronized request at 1 with its acknowledge at 0,
   captures the transfer register into its shadow set and raises the
   acknowledge.
#. The ``pclk`` side sees the synchronized acknowledge and drops the request.
#. The core sees the synchronized request at 0 and drops the acknowledge.
#. The ``pclk`` side sees the synchronized acknowledge at 0 and is idle again.

The transfer register has no reset, so that a ``pclk`` reset never changes
data that the core may be capturing, and it stays still from the copy until
the ``pclk`` side is idle again. Because the capture depends on levels and not
on an edge, a core reset in the middle of a transfer leads to a capture after
its release. A commit during a transfer sets the pending bit, so another
transfer follows with the newest values.

``cfg_ok`` is a ``clk`` flop. It is cleared by the core reset and held
cleared while the ``pclk`` domain is in reset. It is set four cycles after a
capture, by which time the slot and tile registers hold the set. Rasterizer
ready follows ``cfg_ok`` one cycle late (section 3.1), so after any core or
``pclk`` reset no footprint is accepted until the first captured set has
reached every tile.

Test access and MBIST
=====================

The IEEE 1149.1 test access port runs on ``tck`` and holds the instructions
``IDCODE``, ``BYPASS``, ``MBIST_CTRL`` and ``MBIST_STATUS`` (the interface
specification, section 4). ``MBIST_CTRL`` holds the run bit, which is a level.

MBIST runs March C- at the core clock on all 16 queue SRAMs at once, through
the collar in each ``srr_queue_ram``. The run bit is synchronized into
``clk``, and the synchronized level is the MBIST block. A run proceeds as
follows:

#. When the synchronized run level rises, the controller clears done and the
   fail bits, and rasterizer ready falls in the next cycle. Ready stays low
   for as long as the level is 1.
#. The controller waits until the ingress, the distribution registers and all
   eight queues are empty. The slots keep reading and the tiles keep taking
   footprints while it waits.
#. The controller stops the slots' reads and runs March C-, so every bit of
   every address is written and read back as 0 and as 1. It never reads and
   writes one address in the same cycle.
#. A miscompare sets the fail bit of its SRAM, index 2*queue + half (half 0
   is ``u_lo``, 1 is ``u_hi``). At the end the controller sets done.
#. When the level falls, a test still running is aborted, the collars return
   to functional mode and ready returns.

Done and the fail bits are held levels, cleared at the start of a run. The
core reset also clears done and keeps the fail bits. The fail bits are final
before done rises, and the TAP shows them only while it sees done, so a status
read that shows done also shows the final fail bits. Across a core reset a
status read shows either the finished run or 0. After an abort, done stays 0
and the status shows no fail bit. The test overwrites the queue entries, which
is why the queues must be empty, and the queue pointers are left as they were,
so traffic resumes on empty queues. The edge detector of the run level
follows the synchronized level through a core reset, so a core reset alone
never starts a run.

The tester writes ``MBIST_CTRL`` with 1, reads ``MBIST_STATUS`` until done is
1, takes the fail bits from that read and writes ``MBIST_CTRL`` with 0.

Scan
====

Scan is mux-D on ASAP7's SDFH flops, inserted by the flow after synthesis. The
RTL holds plain flops with synchronous resets, and its scan ports are tied to
0 until the flow stitches the chains.

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 52

   * - Level
     - Chains
     - Clock
     - Scan ports
   * - Tile
     - 4
     - ``clk``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - Top, own
     - 7
     - ``clk``
     - ``scan_in[6:0]``, ``scan_out[6:0]``
   * - Top, own
     - 1
     - ``pclk``
     - ``scan_in[7]``, ``scan_out[7]``
   * - Top, tiles
     - 32
     - ``clk``
     - Chain k of tile i on ``scan_in[8+4i+k]`` and ``scan_out[8+4i+k]``

That makes 40 chains at the top. No chain mixes clocks. The chains of one
clock at one level are balanced to within one flop. The ASAP7 scan flop has
only an inverted output, so a chain may invert, and the flush simulation takes
each chain's parity from the netlist. No chain ends on the first stage of a
synchronizer.

Two groups of flops stay out of the chains:

* The reset synchronizers, because they need an asynchronous clear, which no
  ASAP7 scan flop has, and because with ``test_mode`` = 1 the pin drives the
  reset directly, so the synchronizers play no part in a test.
* The TAP, because it is the test controller on its own clock and reset, and
  it must keep its state while the chains shift.

In shift, the tester holds ``rst_n``, ``presetn`` and ``trst_n`` high, since
with ``test_mode`` = 1 they reach the flops directly. ``scan_en`` and
``test_mode`` are buffered static nets without a register.

Port budgets
============

A port budget is the part of the period that the logic outside the block
uses. The block's own path has the rest, less the uncertainty. Budgets count
from the mean clock arrival at the registers, and every minimum delay is 0.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Ports
     - Mode
     - Input
     - Output
   * - ``rast*_valid``, ``rast*_data``
     - ``func``
     - 355 ps
     -
   * - ``disp*_valid``, ``disp*_quad``
     - ``func``
     -
     - 400 ps
   * - ``disp*_credit``
     - ``func``
     - 355 ps
     -
   * - ``rast*_ready``
     - ``func``
     -
     - 400 ps
   * - ``apb_*``
     - ``func``
     - 5 ns
     - 5 ns
   * - ``tap_*``
     - ``func`` and ``shift``
     - 2 ns
     - 2 ns
   * - Every other port
     - ``shift``
     - 5 ns
     - 5 ns

``tap_tdo`` leaves on the falling edge of ``tck``, so its path has 10 - 5 - 2
= 3 ns. The TAP ports keep 2 ns in ``shift``, where the other ports have 5 ns,
because a falling-edge output would have no time against 5 ns. Every port is
driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. The reset pins are
asynchronous and are bounded as crossings into their synchronizers.

Tile
----

The tile's budgets are derived from the top's floorplan and are kept in the
tile's own sign-off configuration, not in the locked limits. They are budgets
until flat timing across the hierarchy has checked them.

The tile's north inputs (``in_valid``, ``in_data``, ``rst_n``,
``cfg_test_enable``) come from slot registers just north of the tile (section
11.3). Their outside time is a register's clock-to-output delay plus a wire of
a few micrometres to the tile pin. A budget of 300 ps holds that with room for
a register that sits further along the tile, and leaves 888 - 300 - 27 = 561 ps
inside the tile for the path from the pin to the input flop. ``in_credit``
goes to a slot register over the same distance and gets 300 ps outside too.
Its combinational path from the ``rst_n`` pin then has 888 - 300 - 300 - 27 =
261 ps inside the tile, which covers an AND gate.

The dispatch ports and, in ``func``, the scan ports have the same 300 ps
outside and 561 ps inside. The dispatch ports take no split of the top's
share of the period (888 - 400 - 27 = 461 ps out, 888 - 355 - 27 = 506 ps in),
because a tile synthesized against such a split (588 ps outside) outgrows the
58% window of its outline. Flat timing across the hierarchy holds their whole
path between the tile's registers and the top's ports.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tile ports
     - ``func`` outside
     - ``func`` inside
     - ``shift`` outside
   * - ``in_valid``, ``in_data``, ``rst_n``, ``cfg_test_enable``
     - 300 ps
     - 561 ps
     - 4 ns
   * - ``in_credit``
     - 300 ps
     - 561 ps
     - 4 ns
   * - ``disp_valid``, ``disp_quad``, ``disp_credit``
     - 300 ps
     - 561 ps
     - 4 ns
   * - ``scan_in``, ``scan_out``
     - 300 ps
     - 561 ps
     - 4 ns

In ``shift`` every tile port has 4 ns outside and about 6 ns inside, so that
the path from ``rst_n`` through one gate to ``in_credit`` keeps 10 - 4 - 4 =
2 ns.

Size and floorplan
==================

Cell counts
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Planned
     - Limit
   * - Tile
     - About 23,000 cells
     - 16,000 cells
   * - Top, own cells
     - About 15,000 cells
     - 78,000 cells
   * - Whole block
     - About 199,000 cells and 16 SRAMs
     -

A count of the tile's units gave 11,000 to 14,000 cells, including the
depth-slope datapath that has since moved to the top's neighbour unit. The
first synthesis at the slow corner gave 6,734 cells at a recirculation depth
of 4, 7,375 at 6 and 8,331 at 10, so ``RECIRC_DEPTH`` is 10, and the tile's
planned size is corrected to the measured count. No logic is added to reach a
size. The top's own logic came to about 39,000 cells, more than twice the
planned 15,000 and within its limit, because of the neighbour unit (about
21,000 cells with its FP16 compares) and because every ASAP7 register without
a scan twin's Q output needs an inverter after its QN. The counts of each run
are in ``runs/``. SLVT cells make up at most 35% of the cells at each level.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Synthesized cells
     - Run
   * - Tile
     - 8,190 (3,802 registers)
     - tile-01
   * - Top, own cells
     - 38,797 (8,271 registers)
     - top-03

Tile
----

The tile is a long, narrow rectangle, 4:1 wide to tall, at 58% utilization.
Utilization is the area of every standard cell other than fill and decap
cells, divided by the core area, measured on the routed tile with its scan
flops, clock tree and repair buffers. The outline is therefore sized from the
area after scan insertion plus about 15% for the tree and repair, and not
from the synthesized area. At the measured count (run tile-02):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Area
   * - Synthesized, 8,190 cells
     - 1,561 um2
   * - Area after scan (3,802 SDFH flops)
     - 1,838 um2
   * - Clock tree and repair, 15%
     - 2,114 um2
   * - Core at 58%
     - 3,644 um2

The floorplan solves for a 4:1 outline around the core with a 1.08 um margin.
On ASAP7's 0.27 um rows and 0.054 um sites the outline is frozen with a core
of 123.444 x 29.430 um (2,286 sites, 109 rows) in an outline of 125.604 x
31.590 um (3.98:1). The routed utilization must come to 58% when rounded to a
whole percent, which the floorplan check holds on the routed tile (run
tile-05).

Input, configuration, reset, test and scan pins are on the north edge, with
``clk`` at its centre. The dispatch pins are on the south edge in bit order,
each under its dispatch register. Data flows south. The input register, input
buffer, tests and split lie along the north. The recirculation buffer spreads
along the length, the head and next registers and the pick logic sit together
at the centre, and quad forming and the dispatch registers run along the
south. Signals use M1 to M6. The wires between the recirculation buffer and
the loop run east-west on M4 and M6 and drop north-south on M5, so the tile's
M5 and M6 straps take tracks that the loop's wiring needs, and the strap pitch
is chosen from the drop budget and the routing demand together.

Top
---

The top is a long band. The eight tiles stand in a row along its south side,
all in R0. The queue slots stand above their tiles, and the ingress, register
block, TAP and MBIST controller sit at the centre, between slots 3 and 4,
under the rasterizer and APB ports.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Band, from south to north
     - Height
     - Holds
   * - Buffer strip
     - 2.16 um (8 rows)
     - Dispatch port buffers
   * - Tiles
     - 38.34 um
     - The tiles
   * - Slot rows
     - 5.40 um (20 rows)
     - Q2 and the other slot registers that drive the tiles
   * - SRAMs
     - 33.60 um
     - The SRAM pairs, with the slot's write and read logic between each pair
   * - North rows
     - 10.50 um
     - Rasterizer and APB port buffers, ingress, D1 and D2
   * - Die
     - 90.00 um
     -

One row of 153 um holds about 400 ``BUFx4_ASAP7_75t_R`` cells (0.378 um wide)
against the 260 dispatch and credit ports of a tile, so eight rows leave room
for repair. The slot registers that drive a tile come to about 140 scan flops
of 1.35 um, which fill two rows of the tile's width, and the twenty slot rows
leave room for hold buffers and the router. These registers are spread along
the tile in the order of its pins. The die was first planned 90 um tall so that the second row of bumps
(section 12) lies inside it with its pad.

Channels between tiles carry no signals, since every tile connects only to
its slot above and its ports below. The floorplan script derives the band from
the tile's LEF by query. On the routed tile of run tile-05 (125.604 um wide)
the channels are 4.332 um (whole M5 tracks, below the 10 um limit), the tile
pitch is 129.936 um, and tile i's lower-left corner is at (1.296 + 129.936*i,
3.456) um. Routing the ingress's nets across the band needed 80 rows above the
SRAMs, in place of the 32 first planned, so the die of run top-06 is 1,037.772
x 96.012 um and its core 1,035.180 x 93.420 um. The layouts from run top-15 on
take 8 of those rows under the SRAMs, 24 slot rows and 72 rows over the SRAMs,
in the same outline. The table above gives the first plan of the band's
height.

Each SRAM (``fakeregfile_128x64``) is 8.36 um wide and 33.6 um tall, with all
its signal pins on one long edge on M4. The two SRAMs of a slot stand about
21.6 um apart over the tile, with their pins facing inward. ``u_lo``
is on the west side, mirrored (MY), and ``u_hi`` on the east side in R0,
but for the inner SRAM of slots 3 and 4 (below). The gap holds the slot's write registers, its read address logic and the hold
buffers that the SRAM inputs need, about five an input (an estimate on the
SRAM's typical-only model), and the tie cells that hold the write masks at one,
one for each run of eight mask pins. The pairs of slots 0 to 2 and 5 to 7 stand
over their tiles' centres. Those of slots 3 and 4, on either side of the
ingress, stand 60 um off their tiles' centres towards the die's edges (42 um
up to run top-14), so that no SRAM stands in the ingress: an SRAM closes M1 to
M4 over its outline, and the ingress's own wires across the pairs overflowed
global routing (runs/, top closure record). With the pair at the tile's end,
the inner SRAM's read data ran back through the gap and under that SRAM to the
tile's pins along the rest of the tile, and the slot rows under it overflowed.
From run top-15 on, the inner SRAM of each of these two slots is turned to
face the ingress (slot 3's ``u_hi`` in MY, slot 4's ``u_lo`` in R0): its read
data run straight along its tile, its write data come from the ingress on that
side, and the ingress keeps 10.8 um clear beside its pins.

The ingress (the rasterizer ports' skid buffers, the neighbour unit, the arbiter and
every queue's D1) stays between the pairs of slots 3 and 4, about 180 um of
band, from the SRAMs' lower edge up, so that the slot rows under it carry the
read data of slots 3 and 4 along their tiles. The D1 registers of the four
western queues stand in a column 12 um wide at its west edge, those of the
eastern queues at its east edge. The rasterizer ports' first registers and
their pins' buffers stand in a strip 8.1 um high under the pins, and beside
that strip the ingress reaches the north edge.

The D2 registers of the far queues (0, 1, 2, 5, 6 and 7) stand in boxes 16 um
wide, 60% of the way from the die's centre to their slot, in the rows over the
SRAMs. Over a pair only M6 runs east and west, and with the boxes over the
band's whole height half of each queue bus ran at the SRAMs' height and
overflowed there. A box that would fall on an SRAM pair moves to the pair's
side towards its own slot.

The rasterizer ports sit at the centre of the north edge, with the APB, TAP,
clock, reset and test pins beside them. The scan ports of tile i's chains sit
on the north edge above tile i, and those of the top's own chains near the
centre. Each dispatch port is on the south edge directly under its tile pin.
Signals use up to M7. The top's east-west wiring runs in the band on M2, M4
and M6. Over the tiles only M7 is open to the top, and it carries the straps
that feed the tiles. M8 and M9 carry power.

Power grid and IR drop
======================

Bumps sit on a 50 um grid over the die, with the first row and column 25 um
from the die's lower-left corner. VDD and VSS alternate along rows and
columns, so each rail's bumps are 100 um apart along an axis. A pad is taken
as 25 um across. The planned die held 26 columns (x = 25 to 1,275 um); the
routed die of run top-08 holds 21 columns (x = 25 to 1,025 um) and two rows
(y = 25 and 75 um), 42 bumps with 21 on each rail.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - Along rows
     - Cell rails, in the tile and in the band
   * - M5
     - North-south
     - Straps in the tile (2.7 um pitch) and the band (10.8 um). Over each SRAM
       they join the SRAM's M4 supply stripes.
   * - M6
     - East-west
     - Straps in the tile and the band. The tile's M6 straps are its supply
       pins.
   * - M7
     - North-south
     - Top straps over the whole die, dropping onto the tiles' M6 pins
   * - M8
     - East-west
     - Top mesh joining the M9 straps
   * - M9
     - North-south
     - Top mesh under the bumps. Each bump column carries a VDD and a VSS
       strap under its pads, so every bump has a strap of its own rail under
       it.

The band's M5 straps stand 10.8 um apart, four times the tile's pitch. Each
joins every rail of its net through a via whose M4 pad closes one M4 track, and
at 5.4 um most of the top's remaining global-route overflow stood on those
columns in the ingress (runs/, top closure record). Feeding the band's rails
every 10.8 um raised the top's drop from 1.03% to 1.36% (runs top-16 and
top-18), and the two delay cells beside slot 3's SRAM clock buffer took it to
1.57% (run top-20). The layout of release 7.0 reads 1.35% on VDD and 1.32% on
VSS (run top-21).

The static IR-drop limit is 3% per rail at 1.25 times the peak-workload
power. Drop scales with current, so the limit at the simulated peak power is
3% / 1.25 = 2.4%. The drops of the two levels add, so the limit is shared
between them. The tile is allowed 0.6%, measured from its M6 pins, and the top
1.8%, from the bumps to the tiles' pins and the band's cells. The top takes the
larger share because it carries the current of all eight tiles sideways
between bumps 100 um apart, while the tile's path is at most its own height.

The tile pitch of 129.936 um is not a multiple of 50 um, so the tiles sit at
eight different offsets under the bump grid (x mod 50 = 1.30, 31.23, 11.17, 41.10, 21.04, 0.98, 30.91, 10.85 um). One tile grid serves all eight. The
tile's own sign-off run feeds its M6 pins along their whole length, but in the
top it is fed only where the top's M7 straps drop onto those pins, and the
crossings move 0.336 um along the tile from one placement to the next. The
top's analysis carries the drop along the tiles' M6 pins between those vias,
but reports one voltage a tile, not its cells. The tile's drop is therefore
also run at each placement, fed at those vias (``make tile-placement-ir``,
tile-06 layout, feed points of the top-11 layout, 2.575 mW); the offset moves
it by less than 0.02 points:

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 14 14 26

   * - Placement
     - x mod 50 um
     - M7 vias, VDD / VSS
     - VDD drop (%)
     - VSS drop (%)
     - Worst pins (VDD, VSS)
   * - u_tile0
     - 1.30
     - 72 / 72
     - 0.167
     - 0.170
     - ``clkbuf_leaf_14_clk``, ``clkbuf_leaf_2_clk``
   * - u_tile1
     - 31.23
     - 72 / 72
     - 0.169
     - 0.170
     - the same
   * - u_tile2
     - 11.17
     - 72 / 72
     - 0.170
     - 0.175
     - the same
   * - u_tile3
     - 41.10
     - 72 / 72
     - 0.169
     - 0.177
     - the same
   * - u_tile4
     - 21.04
     - 72 / 72
     - 0.169
     - 0.177
     - the same
   * - u_tile5
     - 0.98
     - 66 / 72
     - 0.166
     - 0.180
     - the same
   * - u_tile6
     - 30.91
     - 66 / 72
     - 0.165
     - 0.179
     - the same
   * - u_tile7
     - 10.85
     - 66 / 72
     - 0.161
     - 0.179
     - the same

The worst pins lie near the tile's centre, at (61.668, 14.31) um on VDD and
(61.56, 14.58) um on VSS. Fed along its whole pins (tile-06) the tile drops
0.146% and 0.159%; the worst placement, u_tile5, gives 0.180%, within the
tile's 0.6%. The placements' runs are power and IR runs of the sign-off command
alone (its verdict is partial), and ran on the top-11 layout's feed points;
the top laid out since moves no M7 strap over the tiles. The document "Power
and IR" in ``doc/`` gives each level's power breakdown and pictures of the drop. Each queue SRAM
counts 2 mW, at one read and one write a cycle, so the SRAMs add 32 mW in the
band. The rest of the power comes from the activity of the peak-workload
runs. The tile's drop is 0.159% at 2.575 mW on its workload (run tile-05).
The top's drop is 1.30% on VDD and 1.34% on VSS at 70.5 mW on the peak
workload of section Function (run top-31, release 11.0). The
platform's Liberty view of the SRAM carries placeholder internal power and
leakage, which sign-off would add to the 2 mW, so sign-off reads the SRAM
through a copy of that view without them; with them the top read 166 mW and
1.84% and 2.17% (run top-09). The tile's strap
pitch was set by the grid runs of its placement record in ``runs/``. Figures that rest on the SRAM's typical-only model are
estimates.

Verification
============

Both testbenches check against the reference model ``srr_model_pkg`` and end
with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bench
     - Run
     - Purpose
   * - Tile
     - workload
     - Failing, fully covered 4x4-rate footprints. Prints
       ``FIGURE fragments_per_cycle``.
   * - Tile
     - nosplit
     - No footprint fails. Prints ``FIGURE footprints_per_cycle``, at least
       1.0.
   * - Tile
     - latency
     - Single footprints without contention. Prints
       ``FIGURE accept_to_dispatch_cycles``, the largest seen, against the
       limit of section 4.6.
   * - Tile
     - odd
     - Footprints with odd quad counts, both lanes busy.
   * - Tile
     - partial_off
     - Partial test disabled, 4x4-rate and 2x2-rate quads against the model.
   * - Tile
     - random
     - Random footprints (bit 125 included), enables and credit return
       patterns.
   * - Tile
     - reset
     - Core reset in mid-traffic and at its minimum length.
   * - Tile
     - empty
     - Dispatch port stalled from reset: input credits come back for the 14
       footprints that the tile holds beyond its input buffer (section 4.3),
       and for each empty footprint behind a held split register.
   * - Top
     - workload
     - Peak workload (section Function): each port sends one footprint to
       every queue in each group of eight, from a core reset at four seeds,
       counted over 40,000 cycles after 2,500. Prints
       ``FIGURE fragments_per_cycle`` (quad lanes sent over all tiles a
       cycle, at the lowest seed), at least 64; it reads 64.00 at each of
       the four seeds.
   * - Top
     - random
     - Random traffic on all ports at two seeds, neighbours found, not found
       and evicted.
   * - Top
     - partial_off
     - Partial test disabled, 4x4-rate quads against the model.
   * - Top
     - full
     - Queues full and dispatch credits withheld, then released. Each port
       then feeds a tile with no credit, and empty footprints behind a held
       split register take no place in the tile (section 4.3). Last, each
       queue in turn, with its tile given one dispatch credit at a time,
       reopens for one grant at a time while two ports hold footprints for
       it, and a footprint for another queue behind them waits one cycle at
       most.
   * - Top
     - config
     - Configuration changed in mid-traffic and commits during a transfer.
   * - Top
     - mbist
     - MBIST requested in mid-traffic, passing.
   * - Top
     - mbist_fault
     - A stuck bit injected by the SRAM model (``+sram_stuck_path`` and
       ``+sram_stuck_bit``) sets exactly the fail bit of that SRAM.
   * - Top
     - reset runs
     - Each reset alone and together, at its minimum length, in mid-traffic,
       in each cycle of a transfer between clocks, from a random start, and
       an access in the first cycle after each reset. A dispatch credit at
       the fourth ``clk`` edge after ``rst_n`` rises is lost and one at the
       fifth is counted (section 6.1).

In every run of both benches a dispatch lane that is not valid must hold the
last quad that it carried, or zeros after the core reset (section 4.5).

Each mutant that survives sign-off's mutant check is answered in the record
"Faults found by the benches" (section "Mutants") by a test, or by a
sequential equivalence proof of the mutated RTL against the RTL at the
level's ports from reset (``make mutant-equivalence``, or ``make mutant-proof``
by k-induction with invariants that the same run proves, and with module models
that a run of their own proves). A mutant whose proof ends undecided is no
answer and stays listed there as a survivor.

The project's own checks cover what the sign-off command does not measure: a
scan flush simulation through all 40 chains on the final netlist, a four-state
simulation in which no control output is unknown after reset, flat timing
across the hierarchy at both corners, and a floorplan script that holds the
placed design to the outline, utilization, channel width, pin sides, macro
orientation, chains, routing layers and SLVT share given here. MBIST is shown
on RTL and on the final netlist.

RTL freeze
==========

The RTL of both levels (``rtl/``) is frozen at commit a3596e8, the last that
changed it. The sign-off runs of both levels and the project's own checks on
both routed levels found no fault that an RTL change would mend. From the
freeze on, a change to the RTL names in its commit message the report line,
design review finding or failing test that asks for it, and the landing checks
(``make test``) judge the line and branch coverage of both benches, at least
90% each.
