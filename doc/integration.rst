=================================
Hatchetfish-SRR integration notes
=================================

.. sectnum::
   :suffix: .

``srr_top`` is a hard macro of 1,037.772 x 96.012 um in ASAP7. It holds the
rasterizer ingress, the eight queues with their 16 ``fakeregfile_128x64``
SRAMs, the APB register block, an IEEE 1149.1 test access port with MBIST,
and eight instances of the tile ``srr_tile``. It runs a core clock of 888 ps,
an APB clock and a test clock, all asynchronous to each other, on one supply
pair VDD and VSS fed from bumps over the die. Its function, pipelines and
limits are given in the Hatchetfish-SRR specification, and its ports,
registers and protocols in the Hatchetfish-SRR interface specification. This
manual gives what the chip needs to place, clock, power, constrain and test
the macro.

Figures name the run that made them (records in ``runs/``). The macro is
release 11.0 (commit 2d83048), whose whole sign-off run top-31 ended SIGNOFF
PASS with 29 checks passed, timing in both modes at SS, TT and FF among them,
and the peak workload's rate at 64 fragments a cycle. Release 11.0 is the
top's RTL of release 9.0 on the flow of release 8.0, which balances the core
clock's leaf buffers by threshold voltage after routing (section Insertion
delay), with two changes of release 11.0: a clock tree built without skew on
purpose, and port buffers held through the repairs. Unless stated otherwise,
figures come from run top-31 and from the flow's logs and the project's checks
of that release build. The tile is that of run tile-05, whose layout runs
tile-06 to tile-14 and tile-16 to tile-18 signed off unchanged.
Figures marked *layout* change whenever the top is laid out again and must
then be taken again from its sign-off run and views. The die, the pin order
and the bump grid have stayed the same in every layout.

Views and make targets
======================

The views are built by ``make handoff LEVEL=srr_top`` from the routed top as
it stands in ``build/srr_top/final/``, with no stage made again, and then
held to the floorplan by ``make check-views LEVEL=srr_top``. ``make views
LEVEL=srr_top`` builds the same files and makes the layout first where its
inputs have changed. ``make all LEVEL=srr_top`` builds the layout, the GDS
and the views from RTL, on the tile's views.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - View
     - File under ``build/srr_top/``
     - Written from
   * - Layout
     - ``final/srr_top.gds``
     - The final database with the cells' and the tile's layouts streamed
       in. The 16 SRAMs are empty cells (section Caveats and open items).
   * - Abstract
     - ``srr_top.lef``
     - The final database. The outline, the signal pins on M5, the supply
       pins and an obstruction of every layer it uses over the whole die
   * - Netlist
     - ``srr_top.v``
     - The final database, flat below ``srr_top`` with the tiles and SRAMs
       as instances
   * - Timing at SS, TT, FF
     - ``srr_top.slow.lib``, ``srr_top.typical.lib``, ``srr_top.fast.lib``
     - The final database and the func constraints without their
       ``set_driving_cell`` commands, one session a corner (0.63 V 100 C,
       0.7 V 25 C, 0.77 V 0 C)
   * - Parasitics at SS, TT, FF
     - ``srr_top.slow.spef``, ``srr_top.typical.spef``,
       ``srr_top.fast.spef``
     - The flow's own extraction of the final database. ASAP7 has one RC
       rule set, so the three files carry the same wires.
   * - Constraints by mode
     - ``srr_top.func.sdc``, ``srr_top.shift.sdc``
     - The mode constraints read with every corner's parasitics, so that
       each budget's reference register is resolved at every corner

The Liberty views are written without port drivers because the timing model
would otherwise count the clock port's driving cell into every arc. They are
extracted models: clock-to-output arcs on every output, setup and hold on
every input, and ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on
``clk``, ``pclk`` and ``tck``, which give the insertion delay that the chip's
tree must balance (section Clocks). The sign-off command reads the layout
flat and extracts its own parasitics, so the figures of this manual that come
from sign-off rest on that extraction and not on the flow's SPEF views.

Outline, pins and keep-outs
===========================

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Die
     - 1,037.772 x 96.012 um, lower-left corner at (0, 0)
   * - Core
     - 1,035.180 x 93.420 um from (1.296, 1.296), holding 345 rows of 0.27 um
       on the ``asap7sc7p5t`` site from y = 1.35 um (93.15 um of rows, the
       core height that sign-off reports). No cell stands in the 1.296 um
       margin.
   * - Orientation
     - R0 only. The power analysis and the bump grid of section Power hold
       for R0 alone.
   * - Tiles
     - ``u_tile0`` to ``u_tile7``, 125.604 x 31.590 um, R0, lower-left
       corners at (1.296 + 129.936 i, 3.456) um, channels of 4.332 um
   * - SRAMs
     - Two a slot, 8.36 x 33.6 um, lower edge at y = 41.568 um, ``u_lo``
       west of ``u_hi``. Each pair is centred on its tile, ``u_lo`` mirrored
       (MY) and ``u_hi`` in R0, except that those of slots 3 and 4 stand
       60 um towards their tiles' outer ends, so that the ingress lies
       between them, and their inner SRAM is turned to face the ingress
       (slot 3's ``u_hi`` in MY, slot 4's ``u_lo`` in R0).

Pins
----

Every signal pin is a 0.024 x 0.084 um rectangle on M5 on the north or south
edge of the die, on the M5 track grid (pitch 0.048 um). The figures below are
the pin centres of the final DEF of run top-31, where every pin stands as in
run top-26's. The centre group is placed by
the floorplan in list order at a pitch of 0.144 um outwards from ``clk``, and
the tile and dispatch pins straight over or under the tile pins on their nets,
so these positions stay the same from one layout to the next except where
noted. The table differs from that of runs top-18, top-20, top-21 and top-23
only in the pins of the top's own ``clk`` chains, and the pins equal those of
run top-08 but for the top's own scan pins.

.. list-table::
   :header-rows: 1
   :widths: 32 10 58

   * - Pins
     - Edge
     - x (um)
   * - ``rast0_*``, ``rast1_*`` (valid, data[0:127], ready)
     - North
     - 477.996 to 515.292
   * - ``scan_en``, ``test_mode``, ``tck``, ``tap_tms``, ``tap_tdi``,
       ``tap_tdo``, ``trst_n``, ``rst_n``
     - North
     - 517.740 to 518.748
   * - ``clk``
     - North
     - 518.892, the die's centre
   * - ``pclk``, ``presetn``, ``apb_*``
     - North
     - 519.036 to 530.844
   * - ``rast2_*``, ``rast3_*``
     - North
     - 530.988 to 568.284
   * - ``scan_in[7]``, ``scan_out[7]`` (the ``pclk`` chain)
     - North
     - 516.444, 517.596
   * - ``scan_in[0:6]``, ``scan_out[0:6]`` (the top's own ``clk`` chains)
     - North
     - 183.084 to 849.612, each over its chain's ends. *Layout*: these move
       with the chains at placement.
   * - ``scan_in[8+4i+k]``, ``scan_out[8+4i+k]`` (tile i's chain k)
     - North
     - Over tile i's scan pins, 60.252 + 129.936 i to 68.172 + 129.936 i
   * - ``dispN_quad[255:0]``, ``dispN_valid``, ``dispN_credit``
     - South
     - Under tile N, 2.604 + 129.936 N to 125.580 + 129.936 N, valid and
       credit near the tile's centre

The clock, reset, test and APB pins sit within 13 um of the die's centre, so
the chip's clock and reset nets arrive at one place.

Keep-outs
---------

The macro uses every routing layer. Its signals and clocks route on M2 to M7
(sign-off run top-31: no net above M7, no wire on M1 outside the cells). Over
the tiles only M7 is open to the top, and it carries the straps that feed
them. M8 and M9 carry the supply mesh over the whole die (section Power). The
abstract obstructs M1 to M9 over the die, so the chip routes nothing across
the macro, and a chip net reaches a pin only on M5 from outside the north or
south edge. The project sets no halo outside the die. Inside it, no row stands
within 2.16 um beside or 0.54 um above and below an SRAM or tile, and the
band's straps stop 0.54 um short of each tile.

Clocks
======

Periods
-------

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 16 40

   * - Clock
     - Pin
     - ``func``
     - ``shift``
     - Domain
   * - Core
     - ``clk``
     - 888 ps
     - 10 ns
     - Ingress, queues, slots, tiles, MBIST controller
   * - APB
     - ``pclk``
     - 10 ns
     - 10 ns
     - Register block, APB side of the configuration transfer, scan chain 7
   * - Test
     - ``tck``
     - 10 ns
     - 10 ns
     - Test access port

In ``shift`` the tester drives every clock at 10 ns. Scan capture is timed in
``func``. The three clocks are asynchronous to each other and every crossing
between them is inside the macro (the specification, section Clocks, modes
and crossings), so the chip needs no constraint between them for this macro.
Setup is timed with 27 ps of uncertainty and hold with 8 ps, under 5% on-chip
variation on cells and nets and 10% on the SRAMs.

Insertion delay
---------------

The tables give the clock arrival from each clock pin, in ps, midway between
the early (95%) and late (105%) arrivals, as the sign-off command takes it.
*Layout*: they were measured with the router's timer on the final database of
run top-31 and the parasitics of its sign-off run, one corner a session.
``make clock-tables LEVEL=srr_top`` makes them again from a build.
The means at the registers agree within 0.07 ps with the ``clock_arrival``
figures of run top-31's sign-off report at every corner. The tile's own tree
is taken from its Liberty view (``min_clock_tree_path`` and
``max_clock_tree_path`` at the pin's rising slew), and the tile registers'
arrival is the pin's plus the middle of the two, so it is an estimate.

.. list-table:: ``clk``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sinks
     - SS
     - TT
     - FF
   * - Top's registers (8,274), mean
     - 466.1
     - 355.0
     - 291.7
   * - Top's registers, range
     - 450.0 to 490.4
     - 343.7 to 373.8
     - 282.8 to 307.0
   * - Top's registers, earliest early and latest late
     - 417.9, 523.7
     - 319.7, 398.7
     - 263.3, 327.1
   * - Tile clock pins
     - 249.7 to 292.3
     - 195.9 to 227.1
     - 165.2 to 190.3
   * - Tile's own tree, from its view
     - 159 to 190
     - 113 to 134
     - 86 to 104
   * - Tile registers, estimate
     - 423 to 465
     - 319 to 350
     - 260 to 285
   * - SRAM clock pins (``wclk``, ``rclk``)
     - 355.6 to 406.1
     - 272.3 to 306.6
     - 225.4 to 250.2

.. list-table:: ``pclk`` and ``tck``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sinks
     - SS
     - TT
     - FF
   * - ``pclk`` registers (166), mean and range
     - 132.5 (126.6 to 137.3)
     - 96.8 (91.2 to 101.3)
     - 77.7 (72.5 to 81.7)
   * - ``tck`` registers (48), mean and range
     - 109.0 (107.0 to 111.7)
     - 80.3 (78.4 to 84.4)
     - 64.9 (62.7 to 70.0)

The top's tree drives each tile's clock pin early by the tile's own insertion,
so that the tiles' registers are clocked with the top's, and the SRAM clock
pins ahead of the mean of the top's registers, for the SRAMs' hold (an
estimate on their typical-only view), by 60.0 to 110.6 ps at SS, 48.4 to 82.7
ps at TT and 41.5 to 66.3 ps at FF. After routing, the top's eco stage changes
leaf buffers of the core clock to another threshold voltage of the same cell,
which moves no wire, to bring the registers' arrivals together (the top
closure record, section Clock leaves on the routed top).

In sign-off run top-31 the top's registers spread over 40.5 ps at SS (450.0 to
490.4 ps) and 24.2 ps at FF. The tree's target of 20 ps is not met. The tree
builder's limit of 70 ps lets it build the tree without skew on purpose (at
20 ps, in release 9.0, it took the whole limit as its reserve for routing and
the routed tree spread 62.5 ps). On this layout the eco stage found the
routed tree's registers spread over 59.2 ps. It changed 238 cells and left 81
of its 445 leaves outside its 12 ps window, because no threshold-voltage step
was left for them, and the flow's own timer then read 41.1 ps. Setup and hold
are met at every corner in spite of the spread (section Port budgets). The
629 top registers on the rasterizer ports' paths stand -8.1 to +5.0 ps from
the mean at SS, -6.4 to +4.5 ps at TT and -6.4 to +4.2 ps at FF (``make
clock-tables``), and sign-off run top-31 read a port skew of 9.9 ps in
func at SS over its 640 port registers, against a limit of 44.4 ps. These and
the tiles' registers behind the dispatch ports are the registers that face
the chip.

What the chip's tree balances
-----------------------------

Every port budget counts from the mean clock arrival at the macro's registers,
not from the clock pin (section Port budgets). The chip's tree must therefore
reach ``clk`` early by the macro's insertion delay, so that the chip's
registers on the rasterizer and dispatch interfaces are clocked at the same
time as that mean (466.1 ps after the pin at SS, 355.0 at TT, 291.7 at FF on
run top-31's layout). The chip should take the figure from the
``clock_tree_path`` arcs of the Liberty views and balance at each corner,
since the macro's insertion scales by 1.60 from FF to SS and a chip tree that
scales otherwise leaves skew at the other corners. Any skew between the chip's
registers and the macro's mean comes out of the budgets. A chip clock that
arrives late takes it from the input budgets and from the hold margin of the
outputs, and one that arrives early from the output budgets and from the hold
margin of the inputs. ``pclk`` and ``tck`` are balanced the same way, against
132.5 and 109.0 ps at SS, but their budgets of 5 ns and 2 ns leave far more
room.

Port budgets
============

A budget is the part of the period that the chip's logic uses outside the
macro, counted from the mean clock arrival at the macro's registers. An input
budget is the latest time at which the chip's data is stable at the pin, and
an output budget the time that the chip's path from the pin to its capture
register takes, its setup included. Every minimum is 0 ps, so the chip's
data may not change at an input pin before the mean clock arrival, and the
chip's capture registers must hold with data that changes at an output pin as
early as that arrival plus the macro's own minimum delay. The budgets are the
specification's (section Port budgets) and sign-off holds the constraints to
them.

.. list-table::
   :header-rows: 1
   :widths: 36 12 10 14 14 14

   * - Ports
     - Mode
     - Clock
     - Input
     - Output
     - Macro's own path
   * - ``rastN_valid``, ``rastN_data``
     - ``func``
     - ``clk``
     - 355 ps
     -
     - 506 ps
   * - ``rastN_ready``
     - ``func``
     - ``clk``
     -
     - 400 ps
     - 461 ps
   * - ``dispN_valid``, ``dispN_quad``
     - ``func``
     - ``clk``
     -
     - 400 ps
     - 461 ps
   * - ``dispN_credit``
     - ``func``
     - ``clk``
     - 355 ps
     -
     - 506 ps
   * - ``apb_*``
     - ``func``
     - ``pclk``
     - 5 ns
     - 5 ns
     -
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - both
     - ``tck``
     - 2 ns
     - 2 ns
     -
   * - ``scan_en``, ``test_mode``, and ``scan_in``, ``scan_out`` other than
       chain 7's
     - ``func``
     - ``clk``
     - 355 ps
     - 400 ps
     -
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``func``
     - ``pclk``
     - 355 ps
     - 400 ps
     -
   * - Every port other than the TAP's, ``rst_n`` and ``presetn`` included
     - ``shift``
     - its own
     - 5 ns
     - 5 ns
     -
   * - ``trst_n``
     - ``shift``
     - ``tck``
     - 5 ns
     -
     -

``tap_tdo`` leaves on the falling edge of ``tck``, and its 2 ns count from the
next rising edge. In ``func`` the reset pins are asynchronous and take no
outside delay, and the paths from them are bounded inside the macro to one
period of their clock with no hold check. In ``shift`` the reset pins reach
the flops through the synchronizers' bypass and are timed as data, and the
paths from ``rst_n`` to ``rastN_ready`` and from ``presetn`` to
``apb_pready`` take no setup check, because the tester holds the resets still
through a shift and strobes no ready output.

Every input was timed driven by ``BUFx4_ASAP7_75t_R`` and every output loaded
with 5 fF. Each port meets a buffer of the macro's own just inside the pin.
The Liberty views carry no driver, so the chip times the ports with its own
drivers and loads, and the budgets hold as long as its slews and loads stay
near these.

In sign-off run top-31 the worst port paths were ``rast3_data[110]`` into
``g_port[3].u_port.r1_up_y[11]`` at +25.6 ps of setup at SS and
``u_tile3/disp_quad[208]`` to ``disp3_quad[208]`` at +82.4 ps of output setup
at SS (*layout*).

Resets
======

``rst_n`` (``clk``), ``presetn`` (``pclk``) and ``trst_n`` (``tck``) are
asynchronous, active low. ``rst_n`` and ``presetn`` each enter a two-flop
synchronizer that asserts at once and releases on the second edge of its
clock. Every ready and credit output falls in the same moment, so no port
accepts a transfer once the logic behind it is in reset. ``clk`` and ``pclk``
must run while their resets are low, and their minimum lengths count edges of
the running clock. ``trst_n`` resets the TAP directly, as it falls and
without ``tck``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum low
     - What it alone does
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Clears the core domain at the first edge and the tiles at the third,
       with every footprint in the block, the queues, all credits, ``cfg_ok``
       and MBIST done, after which the MBIST status reads 0. Keeps the APB
       registers, the TAP and the MBIST run bit. After release the core
       fetches a configuration set by itself and raises rasterizer ready once
       ``cfg_ok`` is set.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - Sets the APB registers to their reset values and holds rasterizer
       ready and ``apb_pready`` low. Footprints already accepted finish with
       the core's set. On release a transfer carries the reset values to the
       core.
   * - ``trst_n``
     - 40 ns (4 ``tck`` periods)
     - Puts the TAP in Test-Logic-Reset with ``IDCODE``, clears the MBIST run
       bit, which aborts a run, and sets ``tap_tdo`` to 0, all as it falls and
       with or without ``tck``. The TAP leaves reset as ``trst_n`` rises.
       Keeps everything on ``clk`` and ``pclk``.

The outcomes in each phase of a transfer between clocks are those of the
interface specification, section Resets during transfers between clocks.

Power-up
--------

The resets may be applied in any order and may overlap. At power-up the chip
should:

#. hold ``scan_en`` and ``test_mode`` at 0 (``test_mode`` at 1 passes the
   reset pins straight to the flops),
#. start ``clk`` and ``pclk`` with all three resets low (``tck`` may start
   later),
#. hold each reset low for at least its minimum length,
#. release them in any order.

``trst_n`` must be pulsed at power-up, or ``tap_tms`` held at 1 for five
rising edges of ``tck``, because the TAP's state and the MBIST run bit start
unknown and rasterizer ready stays low while the run bit is 1. Ready rises
once ``rst_n`` and ``presetn`` are both released, the configuration transfer
has run and ``cfg_ok`` is set. The specification fixes no cycle count for
that, so the chip waits for ready and not for a count.

Configuration after a core reset
--------------------------------

After ``rst_n`` alone the core asks for a configuration set of its own accord.
Ready rises with the first set captured, which may have been copied during the
reset, and one more transfer follows with ``CTRL`` and ``THRESH`` as they
stand then, values written without a ``COMMIT`` included. Software needs to
write nothing, but the registers must hold the set it wants, and ``presetn``
must be high, or ready stays low. After ``presetn`` the registers and the core
hold the reset values (all three tests enabled, a square of 16 pixels, both
thresholds 1.0), so software that wants another set writes ``CTRL`` and
``THRESH`` and then ``COMMIT``. Footprints accepted after ``COMMIT`` reads ``busy`` at 0 use
the new set throughout (the interface specification, section APB writes
during traffic and during a transfer). To change the set around either reset,
software writes ``COMMIT`` and waits until ``COMMIT`` reads 0 (the interface
specification, section Resets during transfers between clocks).

Dispatch receivers
==================

Each dispatch port is credit based and the tile's count of credits is 0
after the core reset (the interface specification, section Dispatch ports).
The receiver of each port must:

#. hold at most 63 quads, with initial credits equal to its buffer size,
#. empty its buffer on the core reset and ignore ``dispN_valid`` while its
   own reset is asserted, because the tile can still send quads until its
   flops are cleared at the third ``clk`` edge after ``rst_n`` falls,
#. return its initial credits no sooner than 16 ``clk`` cycles after
   ``rst_n`` rises at the macro's pin, since credits returned sooner may be
   lost while the tile is still in reset,
#. then return one credit for each quad that it frees.

The simplest arrangement is a receiver reset from the same ``rst_n``. A
credit returned in cycle c pays for a quad in cycle c + 4 at the earliest, so
two quads a cycle need at least 10 credits, and fewer credits limit the port
to about credits / 5 quads a cycle. A receiver that withholds credits stops
its tile and in turn its queue, and an MBIST run waits for the queues to empty
for as long as it does.

Power
=====

Supply and bumps
----------------

The macro has one supply pair, VDD at 0.7 V (TT) and VSS. Bumps sit on a
50 um grid from 25 um off the die's lower-left corner, VDD and VSS
alternating along rows and columns, with VDD at (25, 25) um. A pad is taken
as 25 um across. The die holds 21 columns (x = 25 to 1,025 um) and two rows
(y = 25 and 75 um), 42 bumps with 21 on each rail. The chip's bump grid must
land on these points, with these rails, for the IR figures below to hold.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Layer
     - Direction
     - Mesh
   * - M9
     - North-south
     - 1.6 um straps, each net every 12.5 um, VDD at x = 2.325 + 12.5 k and
       VSS at x = 8.575 + 12.5 k um (83 of each). Every pad covers two straps
       of its own rail.
   * - M8
     - East-west
     - 1.6 um straps at a pitch of 12.5 um, VDD at y = 3.35 + 12.5 k (8) and
       VSS at y = 9.6 + 12.5 k um (7), over the whole width
   * - M7
     - North-south
     - 0.544 um straps at a pitch of 10.8 um, dropping onto the tiles' M6
       supply pins
   * - M6
     - East-west
     - 0.288 um straps at a pitch of 5.4 um in the band, and the tiles' own
       supply pins
   * - M5
     - North-south
     - 0.12 um straps at a pitch of 10.8 um in the band, and at 1.536 um over
       each SRAM to its M4 supply stripes
   * - M1, M2
     - Along rows
     - Cell rails

The supply pins of the abstract include the M9 straps, 83 a rail, which the
chip's bump pads land on. This was seen on the abstract that the release
build of run top-31 made from its final database, and the hand-off LEF of the
signed-off layout is the one to read.

Current and IR drop
-------------------

The macro draws 70.5 mW at TT on the peak workload (sign-off run top-31, over
the first 40,000-cycle window of the top bench's ``workload`` run, with all
four rasterizer ports saturated with failing 4x4-rate footprints, each port
sending one footprint to every queue in each group of eight, so that every
dispatch lane sends a quad in every cycle). That is 101 mA at 0.7 V, about
4.8 mA a bump of each rail on average, and 126 mA at the 1.25 times peak power
at which the drop limit is set. The power divides into 20.6 mW for the eight
tiles (2.575 mW each, run tile-18), 32 mW for the sixteen SRAMs at the
specification's 2 mW each, and 17.8 mW for the top's own cells, 4.0 mW of it
in the clock tree.

The static IR-drop limit is 3% per rail at 1.25 times the peak-workload power,
which is 2.4% at the simulated peak. The specification shares it out between
the levels (section Power grid and IR drop): 0.6% for the tile, from its M6
pins, and 1.8% for the top, from the bumps to the tiles' pins and the band's
cells.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 18 24

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - Tile
     - 0.6%
     - 0.146%
     - 0.159%
     - tile-05, tile-14, tile-16 to tile-18
   * - Top
     - 1.8%
     - 1.30% (9.12 mV)
     - 1.34% (9.41 mV)
     - top-31
   * - Sum
     - 2.4%
     - 1.45%
     - 1.50%
     -

The top's worst points are the SRAM clock branch buffers over slots 1 and 3,
at (193.9, 73.4) um on VDD and (397.9, 73.7) um on VSS. The analysis holds
each bump as an ideal source at three points along each strap of its rail
under its pad (126 points a rail), so the drop of the package and the chip's
own distribution to the bumps is not in these figures and must be budgeted by
the chip. The largest current in one segment of the grid was 1.53 mA on VDD
and 1.65 mA on VSS, both on M8 (run top-31, ``ir/VDD.current.csv`` and
``ir/VSS.current.csv``), and no electromigration limit was checked.
*Layout*: the power and drop figures change with every layout.

Test
====

Scan
----

Scan is mux-D on ASAP7 SDFH flops, 40 chains in all. No chain mixes clocks,
and the reset synchronizers and the TAP are left out of them.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 20 34

   * - Chains
     - Ports
     - Clock
     - Length (flops)
     - Inverted
   * - Top, 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 1,181 or 1,182
     - 0, 1, 3 and 5 (2, 4 and 6 are not)
   * - Top, 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 164
     - No
   * - Tile i, chain k (8 + 4i + k)
     - ``scan_in[8+4i+k]``, ``scan_out[8+4i+k]``
     - ``clk``
     - 950 (k = 0, 2), 951 (k = 1, 3)
     - k = 1 and 3

*Layout*: the lengths and inversions of all 40 chains are those that the
project's scan flush check read on the routed top of run top-31's release
build, where it passed all 40 chains (the same as in run top-26's). The
ASAP7 scan flop has only an inverted output, so a chain may invert, and the
tester's patterns must take each chain's parity from the final netlist. The
longest chain takes 1,182 shift cycles, 11.8 us at 10 ns.

``scan_en`` and ``test_mode`` are static nets, buffered to their flops with
no register on the way:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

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
     - Driven by the tester straight to the flops

Every clock gate is enabled while ``scan_en`` is 1. The paths from
``scan_en`` and ``test_mode`` were repaired against the tester's 10 ns
period, so they must stay still for a whole shift or capture and settle
within one tester period when they change.

Test access port
----------------

The TAP follows IEEE 1149.1 on its own pins (``tck``, ``trst_n``,
``tap_tms``, ``tap_tdi``, ``tap_tdo``). It is the macro's own test port and
has no boundary register and no ``EXTEST``, ``SAMPLE`` or ``PRELOAD``, so the
chip reaches it through its own TAP or daisy chain. ``tap_tdo`` changes on the
falling edge of ``tck``, is always driven and is 0 outside Shift-IR and
Shift-DR. Every register shifts bit 0 first. The instruction register is 4
bits wide, captures 0001 and holds ``IDCODE`` after Test-Logic-Reset. It and
the MBIST run bit are updated on the falling edge of ``tck`` in Update-IR and
Update-DR, so ``tck`` may stop at 0 after that edge.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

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
     - The run bit. Capture loads its value, update sets it at the falling
       edge of ``tck``.
   * - 0011
     - ``MBIST_STATUS``
     - 17
     - Bit 0 done, bits [16:1] fail[15:0]. Fail bit 2 q + h belongs to queue
       q's ``u_lo`` (h = 0) or ``u_hi`` (h = 1) and reads 0 unless done is 1.
   * - Every other code, 1111 included
     - ``BYPASS``
     - 1
     - Captures 0

``IDCODE`` holds version 0x1 and part number 0x5352. Its manufacturer field
is 0x000, which names no manufacturer, so the chip's own identification must
come from elsewhere.

MBIST
-----

MBIST runs March C- at the core clock on all 16 SRAMs at once. Through the
TAP, the tester:

#. writes ``MBIST_CTRL`` with 1,
#. reads ``MBIST_STATUS`` until done is 1,
#. takes the fail bits from that read,
#. writes ``MBIST_CTRL`` with 0.

While the run bit stands, rasterizer ready is low. The controller first waits
until the ingress, the distribution registers and all eight queues are empty,
with the tiles taking the queued footprints and sending quads meanwhile, so
the dispatch receivers must keep returning credits. The test overwrites the
queues and traffic resumes on empty queues when the run bit falls. A core
reset clears done, and a status capture across it shows either the finished
run or 0. ``trst_n`` aborts a run.

From the RTL, a run takes 1,293 ``clk`` cycles from the first edge at which
the synchronized run level is 1 to done, when the block is already empty: one
cycle to start, four idle cycles of the drain wait, 1,280 cycles of March C-
(10 operations on each of 128 addresses, one a cycle) and eight tail cycles
in which the last reads' compares return; this count is read from the
controller's RTL, and no kept simulation counts it by itself (the check below
counts the whole run through the TAP). To that come two ``clk`` edges of the
run bit's synchronizer, the drain of any traffic, and two or three ``tck``
cycles for done to reach the TAP. At 888 ps the 1,293 cycles take 1.15 us,
about 115 ``tck`` cycles at 10 ns. The top bench's ``mbist``
test shows a passing run in mid-traffic, and ``mbist_fault`` exactly the fail
bits of SRAMs with a stuck bit, both on RTL and on the synthesized and final
netlists in sign-off run top-31, as in runs top-13, top-14, top-18, top-20,
top-21, top-23, top-26 and top-30. The bench polls ``MBIST_STATUS`` every 20 idle ``tck``
cycles and prints no cycle count.
``make check-mbist LEVEL=srr_top`` runs MBIST through the TAP alone on the final netlist and
reports the ``tck`` and ``clk`` cycles from the run bit's update to the status
capture that shows done. On the final netlist of run top-31, as in runs
top-13, top-14, top-18, top-20, top-21, top-23 and top-26, it read 121 ``tck`` and
1,362 ``clk`` cycles. With bit 37 stuck at 1 in ``u_slot2.u_ram.u_lo`` and
``u_slot5.u_ram.u_hi`` the same check read fail bits 0810 (hexadecimal), the
bits of those two SRAMs and no other.

Caveats and open items
======================

The queue SRAM (``fakeregfile_128x64``) has a typical-only Liberty view, an
abstract and a simulation model, and no layout:

* Its timing is the typical view's at every corner, derated by 10% each way.
  Every path through an SRAM, the 50 ps of hold at its pins that set the SRAM
  clock branch, and the hold buffers on its inputs are estimates.
* Its power is the specification's 2 mW an SRAM (sign-off reads the platform's
  view through a copy without its placeholder energies and leakage). With the
  platform's view the top read 166 mW and 1.84% and 2.17% of drop (run
  top-09). The power and IR figures of section Power are estimates.
* The GDS holds an empty cell for each of the 16 SRAMs. Sign-off's DRC and
  LVS took them as black boxes with their LEF pins. A real SRAM must be merged
  into the chip's GDS, and with its own views every figure above that touches
  an SRAM must be taken again.

What sign-off run top-31 did not cover:

* DRC ran on 208 of the die's 1,040 windows. 133,863 markers lie in 17 rules
  that stock blocks break too and were not judged.
* ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  and macros' pins, no device was extracted, and the tiles were traced to
  their pins and not inside.
* The kit has no antenna rules, so no antenna check ran on the pins or inside.
* Activity for power came from a simulation without cell delays, so glitch
  power is left out.
* Timing ran on the tiles' Liberty views. The project's flat timing across
  the tile boundary, which checks the tile's own budgets, passed in both
  modes at SS and FF on the netlists and sign-off parasitics of runs top-31
  and tile-18.

Open items of the project:

* The top's register clock arrivals spread over 40.5 ps at SS and 24.2 ps at
  FF against the tree's target of 20 ps (section Insertion delay; release
  9.0: 42.6 and 24.2 ps).
* Global routing of the top of run top-31 ended with 31 overflowed tracks,
  30 after the incremental route, in the ingress,
  which detailed routing cleared with no violation (the top closure record,
  section After release 8.0: the ports' slots, the TAP's reset and global
  route). The rule to route in detail only without overflow is not met.
* Three mutants survive the top's benches in runs top-30 and top-31 (4, 16
  and 20) and one the tile's in runs tile-16 to tile-18 (0). The top's 4, 16 and 20 and
  the tile's 0 are proved equivalent at the ports from reset by k-induction
  (``make mutant-proofs``), so no test can catch them. Mutant 2, a constant in
  queue 4's ``credit_plenty`` compare, survived run top-26 and is caught by
  the top bench's full test since commit b64781b (runs top-28, top-30 and
  top-31).
* The top's own logic is 2.6 times its planned 15,000 cells (within its
  limit), and the tile a third of its planned 23,000.
