=========================================
Hatchetfish-SRR interface specification
=========================================

.. sectnum::
   :suffix: .

Hatchetfish-SRR meets its surroundings at four rasterizer ports, eight
dispatch ports, an APB port for its registers and an IEEE 1149.1 test access
port. Inside, each tile meets the top at its queue input and passes its
dispatch port through to the top's edge. Data formats, pipelines, reset
lengths and port budgets are those of the Hatchetfish-SRR specification, which
this document cites by section.

Top ports
=========

Ports named with N stand for each rasterizer port (N = 0 to 3) or each tile
(N = 0 to 7). Dispatch port N belongs to tile N and queue N.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 10 18 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``rastN_valid``
     - in
     - 1
     - ``clk``
     - North, centre
     - A footprint is offered
   * - ``rastN_data``
     - in
     - 128
     - ``clk``
     - North, centre
     - Footprint (the specification, section 2.1). Bit 125 is ignored.
   * - ``rastN_ready``
     - out
     - 1
     - ``clk``
     - North, centre
     - The port can accept a footprint
   * - ``dispN_valid``
     - out
     - 2
     - ``clk``
     - South, under tile N
     - Quads sent this cycle (section 1.2)
   * - ``dispN_quad``
     - out
     - 256
     - ``clk``
     - South, under tile N
     - Lane 0 in [127:0], lane 1 in [255:128] (the specification, section
       2.3)
   * - ``dispN_credit``
     - in
     - 2
     - ``clk``
     - South, under tile N
     - Credits returned, one per set bit
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - North
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - North
     - Byte address (section 3)
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - North
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - North
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - North
     - Access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - North
     - Unmapped address
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - ``tck``
     - North
     - IEEE 1149.1 test mode select and data in
   * - ``tap_tdo``
     - out
     - 1
     - ``tck`` falling
     - North
     - IEEE 1149.1 data out
   * - ``clk``, ``pclk``, ``tck``
     - in
     - 1
     -
     - North
     - Core, APB and test clocks
   * - ``rst_n``, ``presetn``, ``trst_n``
     - in
     - 1
     - asynchronous
     - North
     - Resets of the ``clk``, ``pclk`` and ``tck`` domains, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - North
     - Scan shift enable, test mode
   * - ``scan_in``
     - in
     - 40
     - shift
     - North
     - Chain inputs (the specification, section 9)
   * - ``scan_out``
     - out
     - 40
     - shift
     - North
     - Chain outputs

Rasterizer ports
----------------

A footprint transfers at every ``clk`` edge at which ``rastN_valid`` and
``rastN_ready`` are both 1. A footprint offered while ready is 0 does not
transfer, and the source offers it again until it does. The block does not
require valid or data to be held, and ready does not depend on valid in the
same cycle. Ready is 0 while the core reset is asserted (from the moment
``rst_n`` falls), from the cycle after ``cfg_ok`` falls or the MBIST block
rises (the specification, sections 7 and 8) until the cycle after both return,
and while the port's skid buffer is full. The neighbour unit writes bit 125 of
every accepted footprint. Footprints from one port to one queue reach their
tile in the order accepted, and footprints from one port to different queues
may pass each other.

Dispatch ports
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``dispN_valid``
     - Meaning
   * - 2'b00
     - No quad
   * - 2'b01
     - One quad, in lane 0
   * - 2'b11
     - Two quads, lane 0 the earlier
   * - 2'b10
     - Never sent

A lane's record is defined only while its valid bit is 1. The port is credit
based, and each quad sent spends one credit. The tile's count of unspent
credits is 0 after the core reset. Each bit of ``dispN_credit`` that is 1
returns one credit, so 2'b01 and 2'b10 each return one and 2'b11 returns two.
The credit port is registered at the tile, and the count becomes
min(63, count + returned - sent), where returned is the number of credits in
the registered copy and sent is the number of quads that leave the loop for
the port. The loop picks a quad two cycles before it appears on
``dispN_valid`` and pays for it at the pick, so a credit returned in cycle c
pays for a quad sent in cycle c + 4 at the earliest. Credits that would take
the count above 63 are dropped. The tile never sends a quad without a credit.
Because of the four-cycle turn, two quads a cycle need at least 10 credits in
the receiver, and a receiver with fewer limits the rate to about
credits / 5 quads a cycle.

The receiver of a dispatch port must keep these rules:

#. Its buffer holds at most 63 quads, and its initial credits equal its
   buffer size.
#. It empties its buffer on the core reset and ignores ``dispN_valid`` while
   its own reset is asserted. The tile can still send quads until its flops
   are cleared (the specification, section 6.1).
#. It returns its initial credits no sooner than 16 ``clk`` cycles after
   ``rst_n`` rises at the top's pin. Credits returned sooner may be lost,
   because the tile may still be in reset.
#. It then returns one credit for each quad that it frees.

APB port
--------

The register block is an APB slave with a 12-bit byte address. An access
completes at the ``pclk`` edge that ends its access phase with ``apb_psel``,
``apb_penable`` and ``apb_pready`` at 1. A write takes effect at that edge,
and a read returns its data on ``apb_prdata`` in the access phase. A read
returns the value that the register holds in the setup phase. ``apb_pready``
is 1 in every access phase in operation and 0 in other cycles and while the
``pclk`` domain is in reset, so accesses have no wait states in operation and
an access during the reset waits until it ends. ``apb_pslverr`` is 1 with
``apb_pready`` on an access to an unmapped address and 0 otherwise.

Test access port
----------------

The TAP follows IEEE 1149.1 on ``tck`` with ``trst_n``. ``tap_tms`` and
``tap_tdi`` are sampled on the rising edge, and ``tap_tdo`` changes on the
falling edge. The instruction register and the MBIST run bit are updated on
the falling edge in Update-IR and Update-DR, so ``tck`` may stop at 0 after
that edge. ``tap_tdo`` is always driven, and is 0 outside the Shift-IR and
Shift-DR states. Every register shifts bit 0 out first. ``trst_n`` puts the
TAP in Test-Logic-Reset, clears the run bit and sets ``tap_tdo`` to 0 as it
falls, without ``tck``.

Clock, reset and test pins
--------------------------

The clocks are asynchronous to each other. ``clk`` and ``pclk`` are free
running, and ``tck`` may stop at 0 (section 1.4). The block works with ``clk``
at any period from 888 ps to 2 ns, and with ``pclk`` and ``tck`` at 10 ns (the
top bench's ``random``, ``config``, ``mbist``, ``full`` and ``reset_alone``
runs at both ends of that range). The resets are asynchronous, active low,
and must stay low for at least their minimum lengths (the specification,
section 6.2). ``scan_en`` and ``test_mode`` are static:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Use
     - ``scan_en``
     - ``test_mode``
     - Resets
   * - Operation
     - 0
     - 0
     - Through their synchronizers
   * - Scan shift
     - 1
     - 1
     - Held high by the tester
   * - Scan capture
     - 0
     - 1
     - Driven by the tester, straight to the flops

Tile ports
==========

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 14 52

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - North, centre
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - North
     - Synchronous reset, active low, from a slot register
   * - ``in_valid``
     - in
     - 1
     - North
     - A footprint is sent
   * - ``in_data``
     - in
     - 128
     - North
     - Footprint, with the discontinuity flag in bit 125
   * - ``in_credit``
     - out
     - 1
     - North
     - One input-buffer entry freed
   * - ``cfg_test_enable``
     - in
     - 3
     - North
     - Test enables, [0] partial, [1] depth, [2] boundary
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - North
     - As at the top, static
   * - ``scan_in``
     - in
     - 4
     - North
     - Chain inputs
   * - ``scan_out``
     - out
     - 4
     - North
     - Chain outputs, tied to 0 in the RTL until the chains are stitched
   * - ``disp_valid``
     - out
     - 2
     - South
     - As ``dispN_valid`` (section 1.2)
   * - ``disp_quad``
     - out
     - 256
     - South
     - As ``dispN_quad``
   * - ``disp_credit``
     - in
     - 2
     - South
     - As ``dispN_credit``

The tile has one parameter, ``RECIRC_DEPTH`` (the specification, section 4.3).

``in_valid`` transfers one footprint at a ``clk`` edge. The sender may send
only against a credit, and the tile does not check this. The tile pulses
``in_credit`` for one cycle for each entry that leaves its input buffer, in
consecutive cycles when entries leave in consecutive cycles. ``in_credit`` is
0 whenever ``rst_n`` is 0.

``rst_n`` is sampled at ``clk`` and registered once more inside the tile,
whose flops are cleared at the second edge after the port falls.

``cfg_test_enable`` is static in operation. A change passes the tile's input
register before it reaches the tests, and footprints in the tile at that
moment may be tested with either value.

Registers
=========

The registers sit in the ``pclk`` domain. ``CTRL`` and ``THRESH`` act in the
core only through a configuration transfer (the specification, section 7).

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 16 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``CTRL``
     - read, write
     - 0x0000_0017
     - Test enables and square size
   * - 0x004
     - ``THRESH``
     - read, write
     - 0x3C00_3C00
     - Depth-slope thresholds
   * - 0x008
     - ``COMMIT``
     - read, write
     - see below
     - A write requests a transfer, a read returns its state
   * - 0x00C
     - ``ID``
     - read
     - 0x5352_0001
     - Block identifier
   * - Any other
     -
     -
     -
     - Reads 0, ignores writes, sets ``apb_pslverr``. Unaligned addresses
       are among these.

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 12 44

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - ``CTRL``
     - [0]
     - ``partial_en``
     - 1
     - Partial-coverage test enable
   * - ``CTRL``
     - [1]
     - ``depth_en``
     - 1
     - Depth-slope test enable
   * - ``CTRL``
     - [2]
     - ``boundary_en``
     - 1
     - Boundary test enable
   * - ``CTRL``
     - [5:4]
     - ``square_size``
     - 1
     - Steering square of 8 pixels (0), 16 (1) or 32 (2 or 3)
   * - ``CTRL``
     - [3], [31:6]
     -
     - 0
     - Read 0, writes ignored
   * - ``THRESH``
     - [15:0]
     - ``thr_x``
     - 0x3C00
     - Threshold for ``dzdx``, FP16 (1.0 at reset)
   * - ``THRESH``
     - [31:16]
     - ``thr_y``
     - 0x3C00
     - Threshold for ``dzdy``, FP16 (1.0 at reset)
   * - ``COMMIT``
     - write
     -
     -
     - Any data sets the pending bit
   * - ``COMMIT``
     - [0]
     - ``pending``
     - 1
     - A transfer is due. Leaving reset sets it.
   * - ``COMMIT``
     - [1]
     - ``busy``
     - 0
     - A transfer runs, from the copy until the ``pclk`` side is idle again
   * - ``COMMIT``
     - [31:2]
     -
     - 0
     - Read 0
   * - ``ID``
     - [31:0]
     -
     - 0x5352_0001
     - Writes ignored, without an error

Because leaving reset sets ``pending`` and the transfer starts at once, a
read of ``COMMIT`` soon after a ``pclk`` reset shows that transfer.

TAP instructions
================

The instruction register is 4 bits wide. It captures 0001 and is set to
``IDCODE`` in Test-Logic-Reset. ``trst_n`` sets it and clears the MBIST run
bit as it falls. Entering Test-Logic-Reset by ``tap_tms`` does so at the
falling edge of ``tck`` in that state.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Code
     - Instruction
     - Length
     - Data register
   * - 0001
     - ``IDCODE``
     - 32
     - Captures 0x1535_2001
   * - 0010
     - ``MBIST_CTRL``
     - 1
     - The run bit. Capture loads its current value, update sets it at the
       falling edge of ``tck``.
   * - 0011
     - ``MBIST_STATUS``
     - 17
     - Read only. Bit 0 is done and bits [16:1] are fail[15:0], fail bit
       2*queue + half (half 0 is ``u_lo``, 1 is ``u_hi``). The fail bits
       read 0 unless done is 1.
   * - 1111 and every other code
     - ``BYPASS``
     - 1
     - Captures 0

Where requests meet
===================

Four ports on one queue
-----------------------

Each port offers one footprint a cycle, its oldest whose queue has a credit,
and each queue grants one port a cycle. Among ports whose offered footprints
request one queue in one cycle, the grant goes round-robin from the queue's
pointer, which starts at port 0 after the core reset and moves past each port
granted. A port whose request for a queue stands is therefore granted within
four grants of that queue. A port not granted offers the same footprint again
while its queue keeps a credit and no older footprint's queue regains one.
Footprints from one port to one queue keep their order, and footprints from
one port to different queues may pass each other. A testbench that does not
model the pointer may treat the interleave of different ports in one queue,
and of one port's queues, as free, and check the order within each port and
queue and the bound of four grants.

The neighbour history is written when footprints are accepted, before
arbitration, so the ``disc`` flag of a footprint does not depend on the
arbitration. Footprints accepted in one cycle never find each other as
neighbours, and enter the history in port order (the specification, section
3.2).

One queue entry read and written
--------------------------------

A slot never reads the entry that it writes in the same cycle. A footprint
written into an empty queue can be read at the earliest in the following
cycle. A full queue has no credits left, so no write reaches it, and the write
that reuses a freed entry comes after the freeing read's credit has passed the
two return registers. The SRAM therefore never sees a read and a write of one
address in one cycle, and MBIST keeps the same rule.

Credits at zero and at their maximum
------------------------------------

In each counter below, a credit that returns in the cycle in which a unit is
sent counts in that cycle's update (new = old + returned - sent), but a unit
can only be sent against the count held at the start of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Counter
     - Start
     - At zero
     - At its maximum
   * - Queue credits, one per queue in the arbiter
     - The number of queue entries, also the maximum (the specification,
       section 3.4)
     - No grant to that queue. Footprints for it wait in their ports, and
       the ports' footprints for other queues go on.
     - Reached only with the queue empty. A credit comes back only for an
       entry read, so the count never exceeds it.
   * - Tile credits, one per slot
     - The input buffer's depth, also the maximum (the specification, section
       4.1)
     - The slot does not read its queue.
     - Reached only with the tile's input buffer empty, and never exceeded.
   * - Dispatch credits, in each tile
     - 0, with the maximum of section 1.2
     - No quad is sent. With one credit only lane 0 is used.
     - Returned credits beyond the maximum are dropped.

Queues full and dispatch credits withheld
-----------------------------------------

When a receiver withholds credits, its tile stops sending, its loop and
recirculation buffer fill, and it stops taking footprints from its input
buffer. The input buffer fills, ``in_credit`` stops, the slot stops reading,
and the queue fills. The arbiter's credits for that queue reach 0, and
footprints for it wait in their ports' skid buffers while the ports'
footprints for other queues go on. A port's ready falls once its skid buffer
is full. No footprint is lost or duplicated, none passes another from its port
to its queue, and when credits return every stage resumes from where it
stopped.

APB writes during traffic and during a transfer
-----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Request
     - Outcome
   * - ``CTRL`` or ``THRESH`` written during traffic, no ``COMMIT``
     - Reads return the new value at once. The traffic is unaffected, unless
       the write comes during a reset or after it before ``COMMIT`` first
       reads 0 (section 5.7).
   * - ``COMMIT`` written during traffic
     - A transfer copies the registers and the core captures them at one
       ``clk`` edge. Footprints accepted after ``busy`` reads 0 again use the
       new set throughout. For footprints in flight, the square size used by
       steering, the thresholds used by the neighbour unit and the enables used
       by the tile's tests may each be the old or the new value. That order is
       free.
   * - ``CTRL`` or ``THRESH`` written during a transfer
     - The transfer register does not change, so the core gets the values
       copied at the transfer's start. The new value reaches the core with a
       later transfer.
   * - ``COMMIT`` written during a transfer
     - The pending bit is set, and another transfer follows once the ``pclk``
       side is idle, copying the registers as they are then.
   * - ``COMMIT`` written at the edge at which a transfer starts
     - The set of the pending bit wins over its clear, so another transfer
       follows.
   * - ``CTRL`` or ``THRESH`` written at the edge at which a transfer starts
     - The copy takes the old value, and the new one waits for a later
       transfer.
   * - Any write while the ``pclk`` domain is in reset
     - ``apb_pready`` is 0, so the access waits and completes after the
       reset (section 5.9).

A transfer carries the registers as they are at its copy, values written
without a ``COMMIT`` included. A core reset therefore also brings uncommitted
values into the core, because the core's own request starts a transfer.

MBIST requested during traffic
------------------------------

When the run bit is written to 1 during traffic and the synchronized run level
rises, rasterizer ready falls in the next cycle, and footprints offered
afterwards are not accepted. Every footprint already accepted reaches its tile.
The test starts once the ingress, the distribution registers and the queues
are empty, which takes as long as the tiles need to take the queued
footprints, and waits without limit while a receiver withholds credits. The
tiles go on sending quads during the test. When the run bit returns to 0,
ready returns with ``cfg_ok`` and traffic resumes on empty queues. No footprint
is lost or duplicated. A configuration transfer during a test runs as usual.

Resets during transfers between clocks
--------------------------------------

A reset of one domain alone has the effects given in the specification,
section 6.3. The tables below give the outcome in each phase of a transfer
between clocks. ``trst_n`` alone has no effect on a configuration transfer,
and ``presetn`` alone none on MBIST.

.. list-table:: Configuration transfer
   :header-rows: 1
   :widths: 26 37 37

   * - Phase when the reset comes
     - ``rst_n`` alone
     - ``presetn`` alone
   * - Idle
     - The core's request starts a transfer after release.
     - Leaving reset starts a transfer of the reset values.
   * - Request raised, not yet captured
     - The request still stands, so the core captures after release. Its own
       request adds further transfers until the ``pclk`` side sees
       ``cfg_ok``.
     - The request drops. The core may still capture the transfer register,
       which stays still, but ``cfg_ok`` stays 0. A transfer of the reset
       values follows.
   * - Captured, acknowledge raised
     - The acknowledge drops. If the ``pclk`` side has not seen it, the core
       captures again after release. The core's own request adds further
       transfers.
     - The request drops, the core drops its acknowledge, and a transfer of
       the reset values follows once the ``pclk`` side is idle.
   * - Request dropped, acknowledge still raised
     - The acknowledge drops early, the ``pclk`` side goes idle, and the
       core's request starts a transfer.
     - As above.
   * - Acknowledge dropped, ``pclk`` side not yet idle
     - The core's request starts a transfer once the ``pclk`` side is idle.
     - As above.
   * - Outcome in every phase
     - ``cfg_ok`` is set with the first set captured. The core then holds
       the APB registers' values as the transfer that follows copies them.
     - ``cfg_ok`` is set with the reset values. The core then holds the APB
       registers' values as the transfer that follows copies them.

After either reset, ready rises with the first set captured, which may have
been copied during the reset, and one more transfer follows with ``CTRL`` and
``THRESH`` as they stand then. Writes made during a reset, or before
``COMMIT`` first reads 0 after it, can so reach the core without a
``COMMIT``. To change the set around a reset, write ``COMMIT`` and wait until
``COMMIT`` reads 0.

.. list-table:: MBIST
   :header-rows: 1
   :widths: 26 37 37

   * - State when the reset comes
     - ``rst_n`` alone
     - ``trst_n`` alone
   * - Waiting for the queues to empty
     - The controller returns to idle. No run starts while the run bit stays
       1, and ready stays 0 until it is 0.
     - The run bit falls, the wait ends and ready returns.
   * - Test running
     - The test stops and the queues are empty. Done is 0, so the status
       reads 0. No run starts while the run bit stays 1.
     - The run bit falls and the test is aborted. Done stays 0.
   * - Test finished
     - Done is cleared, and the fail bits read 0 once the TAP sees done at 0.
       No run starts while the run bit stays 1.
     - The run bit falls and the queues are released. Done and the fail bits
       are kept.

In every case the status that the TAP reads follows the core's done within
three ``tck`` cycles. Across a core reset every capture of the status shows
either the finished run (done 1 and its fail bits) or 0. To run MBIST again
after any of these, the tester writes the run bit to 0 and then to 1.

Infinite and NaN slopes
-----------------------

For each neighbour found, the neighbour unit compares two pairs, the
footprint's ``dzdx`` with the neighbour's ``dzdx`` against ``thr_x`` and its
``dzdy`` with the neighbour's ``dzdy`` against ``thr_y`` (the specification,
section 3.2).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome for the pair
   * - Either slope infinite or NaN
     - Fires, whatever the threshold, equal infinities included
   * - Both slopes finite, threshold infinite or NaN
     - Never fires
   * - Both slopes and the threshold finite
     - Fires when the exact difference's magnitude exceeds the threshold's
       magnitude. A negative threshold acts as its magnitude.
   * - Subnormal slopes or threshold
     - Taken at their exact values, not flushed
   * - +0 and -0
     - Equal
   * - Neighbour not found
     - No pair is compared

Right after a reset
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - An access in the first cycle after release
   * - ``rst_n``
     - A footprint offered on a rasterizer port is not accepted, because
       ready stays 0 until ``cfg_ok`` is set. Credits on ``dispN_credit``
       within 16 cycles may be lost (section 1.2).
   * - ``presetn``
     - ``apb_pready`` stays 0 until the third ``pclk`` edge after
       ``presetn`` rises (the fourth, if the rise comes too close to the
       first), one edge after the reset synchronizer releases. The access
       then completes at the next edge and acts as in operation.
   * - ``trst_n``
     - The TAP stays in Test-Logic-Reset while ``trst_n`` is low.
       ``tap_tms`` is first sampled at the first rising edge of ``tck`` after
       ``trst_n`` rises (the second, if the rise comes too close to the
       first).
