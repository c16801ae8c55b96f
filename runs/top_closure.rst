Top closure: congestion, clock tree, hold padding and constants
=================================================================

The routed top of run top-08 (signed off as top-11) passed sign-off on a layout with 8,077
overflowed global-route tracks, a register clock spread of 137 ps at SS, 16,196 hold buffers and
+3.3 ps of setup. This record follows the causes of each, the trials that tested a fix at global
route (top-12a to top-12j, each laid out from the same synthesized netlist to detailed route) and
what the flow keeps. Trials ran in scratch builds; every one of them used the commit named in the
table's notes plus the settings named in its row.

Congestion: where and why
-------------------------

Global routing of top-08 (as of top-06) overflowed on 6,426 gcell edges, 6,148 of the 6,322 overflowed tracks in
the congestion report horizontal (M2, M4 and M6), all at x 420 to 480 um and 560 to 580 um, from
the slot rows to the north edge. Those columns are slot 3's and slot 4's SRAM pairs, which then
stood over their tiles' centres, on either side of the ingress. An SRAM (8.36 x 33.6 um) closes
M1 to M4 over its whole outline, so east-west wires across a pair have only M6 over 33.6 um of the
band's 59.6 um.

Counting the nets across vertical cuts of the placed top of top-08 (each net whose pins lie on
both sides, traced through buffers to the registers at its ends) gave 1,207 nets across the middle
of slot 3's gap and 1,537 across slot 4's west SRAM, against about 800 at x 380 um. Most were the
ingress's own: 274 from the port FIFOs' entries to D1 (the arbiter's crossbar), 172 from D1 to D2,
207 from the rasterizer pins to their first registers (``r1``), and the neighbour unit's compares.
The placer had spread the ingress (some 5,900 um2 of cells with its repair buffers) from x 377 to
665 um at the density of 0.5, that is over both SRAM pairs, so that its own wires crossed them.

Trials at global route
----------------------

Each trial ran the top from floorplan to detailed route. Overflow is the first global route's,
against the tracks left after the 0.25 adjustment; "spread" is the top's register clock arrivals
at SS after global route (flow's estimate); hold buffers are those named by hold repair in the
routed netlist; violations are detailed route's.

========= ============================================================ ========== ============= ======= ==========
Trial     Change (cumulative unless said)                              Overflow   Spread SS     Hold    Violations
                                                                       tracks     (ps)          buffers
========= ============================================================ ========== ============= ======= ==========
top-08    as signed off (run top-11 judged this layout)                 8,077      676 .. 813    16,196  0
top-12a   slot 3's and 4's pairs at their tiles' outer ends (+-42 um);  732        574 .. 606    8,050   0
          ingress held between them (3 um off); each port's ``r1`` in
          a 5.4 um strip under its pins; LVT clock buffers
top-12b   12a with one strip 10.8 um high for all ports, 6 um off the   4,322      527 .. 570    --      403
          pairs, far D2 boxes kept off the pairs
top-12c   12b with the four rasterizer buses interleaved bit by bit      1,672      536 .. 571    8,016   0
top-12d   12c with the ingress region in three boxes, up to the north   7,066      583 .. 678    --      1,084
          edge beside the strip
top-12e   12d without interleaving                                       5,854      591 .. 650    --      1,042
top-12f   one box 3 um off, strip 5.4 um, D2 boxes off the pairs,       2,802      545 .. 589    --      289
          scan chains by clock gate, interleaved buses
top-12g   12f without interleaving                                       885        535 .. 583    4,930   0
top-12h   12g with the write masks on 128 tie cells                      644        546 .. 617    8,135   0
top-12i   12h with one site of padding on each side of ingress cells     499        536 .. 578    5,701   0
top-12j   12i with eight rows moved from over the SRAMs to under them    1,874      533 .. 584    7,550   0
========= ============================================================ ========== ============= ======= ==========

What the trials showed:

- Moving the two pairs out of the ingress's way and holding the ingress between them took the
  overflow from 8,077 to 732 tracks (top-12a), the one change of the set that removed the cause.
- The ingress needs its room: the box 6 um off the pairs (46% full, top-12b) and the region in three
  boxes (top-12d, top-12e), where the placer left the ingress over the pairs' edges, routed worse.
- Interleaving the rasterizer buses bit by bit helped with the taller strip (top-12b to top-12c) and
  hurt with the shorter one (top-12f against top-12g). It was not kept.
- Padding the ingress cells by one site (top-12i) cleared the crossbar's interior; what overflows is
  one track on each of 484 edges: the slot rows under the pairs' inner edges, where a slot's read
  data fan out to its tile's pins along the whole tile, and the two ends of the port strip. Moving
  eight rows from over the SRAMs to under them (top-12j) moved the overflow to the port strip and
  was taken back.
- Hold buffers vary by some 3,000 from trial to trial at one design (top-12g, top-12h): they follow
  the clock spread after global route, which follows where the router detours clock nets.

The flow keeps top-12i (commit e9eba8b). Global route still ends with 499 overflowed tracks, one
each, and detailed routing starts with them; the rule to route in detail only without overflow is
not met, and stays open.

Clock tree
----------

The spread that hold repair padded arose after the tree was built: on top-08 the registers'
arrivals at SS spread over 42 ps after the tree (676 .. 718 ps) and over 137 ps after global
route (676 .. 813 ps), and the repair of the tree after global route changed nothing. The global
routes' detours around the overflowed SRAM columns lengthened the clock nets in the ingress. With
the ingress clear of the pairs (top-12i) the spread after global route is 42 ps (536 .. 578 ps),
still twice the tree's 20 ps target.

The insertion came from the tree's RVT buffers: the registers' mean arrival at SS after the tree
was 689 ps. With LVT buffers (clock wires were already estimated on M5) it is 536 ps (top-12i);
5% of derate on that insertion is some 27 ps of every path whose clocks part at the trunk.

Hold buffers by class
---------------------

``scripts/hold_classes.tcl`` follows each buffer that hold repair put in forward through buffers
to the pins that it delays, and counts it under the class of its source (an input port, a tile or
SRAM output) or else of its first load pin.

==================== ======================= =================
Class                top-08 (routed, before) top-12i (routed)
==================== ======================= =================
scan hops            6,955                   75
tile outputs         3,496                   4,472
input ports          2,566                   1,026
other registers      1,598                   13
distribution         777                     54
rasterizer ports     736                     52
neighbour unit       66                      3
output ports, slots  2                       6
total                16,196                  5,701
==================== ======================= =================

- Scan hops: on trial top-12a, none of the 3,788 scan hops between flops on one clock leaf was
  padded, and 1,437 of the 4,526 between leaves were. Chains now keep each clock gate's flops
  together (``scan_group_by_gate``); 75 hops remain padded.
- Tile outputs: each dispatch output crosses the top from a tile register to a port whose budget
  holds data from the mean register arrival (output delay -min 0). The tile's clock pin is taken
  early by the tile's insertion, so data leave the tile about one clock-to-output after the mean
  arrival, and the 5% derates on the uncommon parts of the two clocks (the tile's and the reference
  register's) take more than that. This class follows the budget and the insertion, not the
  layout; it justifies its buffers unless the budget changes.
- Input ports: the same budget at the inputs (input delay -min 0 from the mean arrival) with the
  first registers now next to their pins.

Constants
---------

The SRAMs' write masks are held at one. Synthesis drives all 1,024 mask pins from one tie cell,
which placement buffered into a tree of 386 buffers, two of which the slew patch had to upsize.
Placement now gives each SRAM a tie cell for each run of eight mask pins along its pin edge, 0.5 um
off the edge in the slot's gap, and marks the 128 nets dont_touch: no buffer stands behind them. A
tie cell for every pin (run top-08b, 1,036 cells) had crowded the pin gaps with 663 routing
violations; 128 routed with none (top-12h, top-12i).

Congestion after release 1.0
----------------------------

The 499 overflowed tracks of top-12 stood at three places, and each had a cause of its own.

- The ends of the port strip (x 470 and 560 um, from the strip down to y 65 um). ``buffer_ports``
  gives every rasterizer pin a buffer after the strip's group is made, and the strip, full of the
  ports' first registers, had no room for them: of the 502 buffers on the rasterizer pins' nets in
  top-12, 83 stood in the strip, 286 beyond its two ends and 133 further south, so most ways in ran
  from the pin out to an end and back to the register (``rast0_data[104]``: pin at x 493 um, buffers
  at x 470 and 465 um, register at x 530 um).
- The columns of slot 3's east SRAM and slot 4's west SRAM (x 420 to 432 and 600 to 612 um). In
  trial top-13a, which had moved the buffers into the strip, 984 nets ran through the overflowed
  edges of slot 3's column: 352 from the neighbour unit and its unnamed logic, which the ingress's
  classing had not reached within its 8 levels, and 306 queue buses from D1 to the western queues'
  D2. Some 6,300 cells of the neighbour unit's cone (full adders and majority cells among them, and
  their repair buffers) stood outside the ingress's box, over and beside both pairs.
- The slot rows under those two SRAMs, where the read data of slots 3 and 4 run along their tiles
  to pins spread over the whole tile, and which the ingress's box also covered.

Once the ingress's logic was held in its box (trial top-13f), the pairs' columns cleared and the
overflow moved into the ingress itself (x 460 to 550 um). There the queue buses were the largest
class: each queue's 128 D1 registers had spread over the whole ingress by bit, x 434 to 589 um
for every queue, so that every bus crossed it on its way out.

Trials top-13a to top-13q ran from the floorplan to detailed route from the synthesized netlist
of commit 1574a48, with the flow of that commit plus the change in each row. Overflow is the first
global route's, then the incremental one's after hold repair, in tracks against the capacity left
by the 0.25 adjustment. Every trial routed in detail with no violation.

========= ============================================================== ==============
Trial     Change                                                         Overflow
========= ============================================================== ==============
top-12    as release 1.0                                                 499 / 476
top-13a   input buffers in the strip; ingress box from the SRAMs' lower  565
          edge up
top-13b   13a with the strip 8.1 um high                                 549
top-13c   13b with one strip a port                                      640 / 695
top-13d   input buffers in the strip; classing level by level, 8 levels  2,893 / 2,850
top-13e   13d to 64 levels                                               1,275 / 1,262
top-13f   13e with the strip 8.1 um high                                 446 / 727
top-13g   13f with D1 columns 8 um wide inside the ingress's box         detailed
                                                                         placement
                                                                         failed
top-13h   13g with 16 um columns                                         failed
top-13i   13f with 12 um D1 columns beside a narrowed ingress box        374 / 328
top-13j   13i with 20 um columns                                         683 / 665
top-13k   13i with the ingress box from the SRAMs' lower edge up         226 / 185
top-13m   13i with 14 um columns                                         441 / 390
top-13n   13k with 20 slot rows under the SRAMs and 76 over them         242 / 227
top-13o   13k with two sites of padding on each side of ingress cells    373 / 352
top-13p   13k with the ingress 1.5 um off the pairs                      434 / 414
top-13q   13k with the strip 10.8 um high                                449 / 835
========= ============================================================== ==============

The flow keeps top-13k. What is left overflows by one track on each of 185 edges: about two thirds
in the ingress's centre (x 500 to 545 um), where the neighbour unit's own wires and the crossbar
from the port FIFOs to the D1 columns meet, and the rest in the slot rows under the inner SRAMs of
slots 2 and 5 and of slots 3 and 4. The overflow moved by a factor of two between trials that
differ by a few um (top-13i, top-13m), so the gain of top-13k over its neighbours is partly the
placer's variation; the change from top-12 holds across them. Global route still overflows, and
the rule to route in detail only without overflow is still not met.

Placing the input buffers by their pins shortened the ways in, and hold repair made up for the
wire they lost: the input ports' hold buffers rose from 1,026 to 2,585 (below). With the eco
stage repairing setup to 20 ps in place of 8, sign-off's slack check run alone on the top-13k
layout read func setup +37.2 ps at SS and hold +7.1 ps at FF (shift hold +5.7 ps, the removal of
``rst_n`` at the core reset synchronizer); on top-13f, with the margin of 8 ps, it read +11.6 ps
and +8.8 ps.

==================== ================ ================
Hold buffers         top-12 (routed)  top-13k (routed)
==================== ================ ================
tile outputs         4,472            4,683
input ports          1,026            2,585
rasterizer ports     52               232
other registers      13               99
scan hops            75               86
distribution         54               15
output ports, slots  6                4
neighbour unit       3                1
total                5,701            7,705
==================== ================ ================

Congestion after release 2.0
----------------------------

The 226 overflowed tracks of top-13k stood on a few gcell columns each, and 26 of the 29 columns
lay at one phase of the 5.4 um M5 strap pitch. The grid joins the M2 rails to each M5 strap with
a stack of vias at every rail, and each stack has an M4 pad of 0.104 by 0.024 um that sat between
two M4 tracks and closed both. Every strap column therefore lost M4 tracks over the whole height
of the band, and every east-west net had to cross some 30 such columns in the ingress. Leaving
the straps out of the band (trial top-14d, a measurement only, since the rails then have no
feed) gave 3.7% more M4 capacity and halved the overflow. Moving the straps to M3 did not help,
and it closed pins of the SRAMs.

The rest follows the placement. Release 2.0's flow at four placement seeds overflowed by 226 to
525 tracks, so one trial at one seed says little. Routability-driven placement, which swells the
cells where the global routes crowd, lowered the overflow at both seeds that it was run at. The
neighbour unit in a box of its own under the rest of the ingress doubled it. A taller band (12,
24 or 48 more rows over the SRAMs, the die up to 109 um) helped less than the two placement
changes together and would have grown the footprint, so the outline stays.

With the rail vias placed on the M4 tracks (``-ongrid M4``) each pad closes one track, and M4
gained 1.7% of capacity. In one trial the setup repair at global route then sized the whole
design together and put in 3,015 buffers, and the incremental route ended with 1,878 overflowed
tracks; repair in small steps removed that. Sign-off's DRC passed a tile laid out with the
same vias (deck on 36 of 52 windows).

Trials top-14a to top-14j ran from the floorplan to detailed route from the synthesized netlist
of commit ceb1b2e, with the tile of release 2.0. Overflow is the first global route's, then the
incremental one's after hold repair, in tracks against the capacity left by the 0.25 adjustment,
at placement seeds 1 to 4. Every trial that reached detailed route routed with no violation.

========= ============================================================ ===============================
Trial     Change                                                       Overflow, seeds 1 / 2 / 3 / 4
========= ============================================================ ===============================
top-14a   as release 2.0                                               226/185, 467/522, 289/264,
                                                                       525/567
top-14b   M5 straps in the band at 10.8 um in place of 5.4             210/602
top-14c   rails joined by M3 straps to the M6 straps, no M5 straps     233/227, 34 SRAM pins without
                                                                       access
top-14d   almost no M5 straps in the band (measurement)                98/113
top-14e   routability-driven placement                                 161/149, 353/410
top-14f   14e with the neighbour unit in a box under the ingress       367/365, 382/355
top-14g   14e with 12, 24 or 48 more rows over the SRAMs               seed 1: 106/360, 56/37, 38/27;
                                                                       seed 2: -, 159/149, 174/156
top-14h   14e with rail vias on the M3 and M4 tracks                   103/1,878, 282/230, 100/129,
                                                                       69/65
top-14i   14h with setup repair in steps at global route (seeds 3      103/97, 282/230, 83/75, 140/125
          and 4 with the vias on the M4 tracks alone)
top-14j   14i with 20 slot rows under the SRAMs and 76 over them       125/115, 46/36, 59/51, 177/177
========= ============================================================ ===============================

The flow keeps top-14i with the vias on the M4 tracks alone, at seed 1. Laid out by the release
run (run top-14, with release 2.0's tile), the top's global route ends with 89 overflowed tracks
on 89 edges, 84 after the incremental route: 32 in the slot rows under slot 3's east SRAM, 29 in
the ingress's centre, and the rest in the slot rows under the inner SRAMs of slots 2, 4 and 5 and
under slot 6. Global route still overflows, by less than half of release 2.0's figure, so the rule
to route in detail only without overflow is still not met. The routed top holds 7,409 hold buffers
(release 2.0: 7,705), 3,944 of them on the tiles' dispatch outputs and 2,694 on the input ports.

Congestion after release 3.0
----------------------------

On the release 3.0 layout (run top-14) most of the overflow stood in the slot rows under the
inner SRAM of slots 3 and 4. Those two pairs stand at their tiles' outer ends, so that no SRAM
stands in the ingress, and each slot's 128 read-data wires run from the gap between the two SRAMs
to the tile's input pins, which spread over the whole tile. Under slot 3's east SRAM about 100
such wires, and some 25 of the distribution's wires into the slot, shared the 16 slot rows
(4.3 um) with the slot's own cells: an SRAM closes M1 to M4 over its outline, so under it the
slot rows are the only way on M2 and M4. The gcell edges there held 16 to 26 tracks and were
asked for 2 or 3 more.

Two changes act on that cause. The inner SRAM of slots 3 and 4 is turned to face the ingress
(slot 3's ``u_hi`` in MY, slot 4's ``u_lo`` in R0): its 64 read-data wires then run straight along
its tile, and only the part of the other SRAM's data that lies beyond it passes under it. The
pairs move to 60 um off their tiles' centres (42 before) and the ingress keeps 10.8 um clear beside
the turned SRAM's pins, so the ingress keeps its width. And the slot rows grow from 16 to 24,
taken from the 80 rows over the SRAMs, in the same outline.

Trials top-15a to top-15j ran from the synthesized netlist of commit b101b07 with the tile of
release 3.0, each at one or more placement seeds, up to the first global route and the
incremental one after hold repair, and were stopped there; the figures are those two overflows in
tracks against the capacity left by the 0.25 adjustment. The release 3.0 flow at seeds 1 and 2 was
run again for the comparison (89/84 and 139/150); its seeds 3 and 4 are top-14i's (83/75 and
140/125). Global route of the CTS database of seed 1 with 50 or 150 rounds of rip-up in place of
the default end gave the same overflow, so the router's effort does not move it.

========= ============================================================ ===============================
Trial     Change from release 3.0                                      Overflow, seeds 1 / 2 / 3 / 4
========= ============================================================ ===============================
top-15a   24 slot rows, 72 rows over the SRAMs                         96/89, 84/73, 77/68, -
top-15b   inner SRAMs of slots 3 and 4 turned, pairs 60 um off centre  122/105, 88/84, -, -
top-15c   top-15a and top-15b together                                 29/25, 43/35, 90/78, 77/61
                                                                       (seed 5: 85/81)
top-15d   top-15c with two sites of padding in the ingress             -, -, 126/114, 112/103
top-15e   top-15c with placement aiming at 90% of routing capacity     -, -, 144/143, 120/113
top-15f   top-15c with 20 slot rows and 76 over                        98/92, 78/69, 108/89, 112/99
top-15g   top-15c with 28 slot rows and 68 over                        62/62, 119/100, 136/129, 102/94
top-15h   each slot's tile data registers in the slot rows over their  145/124, 440/431, 364/305,
          tile pins, by eighths of the tile                            152/122
top-15i   turned SRAMs with the pairs 52.8 um off centre, 16 slot rows 54/69, 274/303, 107/115,
                                                                       149/196
top-15j   placement aiming at 90% of routing capacity (80% at seed 1)  109/86, 165/155, 107/94,
                                                                       104/90 (80%: 117/116)
========= ============================================================ ===============================

Top-15h, which moves each register next to the tile pin that it drives, only moved the long wire
to the SRAM's side of the register: the data still passed under the inner SRAM, now with the
memory test's compare logic in the gap as a second load. Padding the ingress and a lower target
for the placer's routability swelling spread cells that the routes did not need spread. With fewer
slot rows the channels under the centred pairs crowded again; with more, the queue buses over the
SRAMs did.

The flow keeps top-15c at seed 1 (commit 9ff3219). Its first global route ends with 29 tracks
over on 29 edges and the incremental one with 25 on 25 edges, each edge one track over: 16 of
the 25 lie over the SRAMs of slots 1 to 6 at the SRAMs' height, where M6 is the only layer that
runs east and west and an edge holds 6 tracks; 2 in the slot rows under slot 4's turned SRAM;
7 in the ingress, 4 of them at the columns of the band's M5 straps, whose rail vias each close one
M4 track. Detailed routing ended with no violation. Global route still overflows, so the rule to route in detail only without
overflow is still not met.

Sign-off's slack and electrical checks alone (run top-15, on the layout that ``make all`` built
from commit 9ff3219) passed: func setup +40.0 ps at SS (``rast1_data[108]`` into
``g_port[1].u_port.r1_up_y[11]``), func hold +5.6 ps at FF (``rast2_data[102]`` into
``g_port[2].u_port.r1_left_x[6]``), shift setup +2.65 ns, 13 of 13 electrical items.

Congestion after release 4.0
----------------------------

The release 4.0 layout (top-16) ended global route with 25 tracks over, two kinds of edge. At
the SRAMs of slots 1 to 6, counting the routed wires that cross a pair showed where the buses
run: over slot 2's east SRAM (x = 338 um) 311 wires crossed on M6 at the SRAMs' height, against
78 on M2, M4 and M6 in the 72 rows over the SRAMs that are there for them. 162 of the 311 were
D1 to D2 wires of the western queues. Each D2 guide box spanned the band's whole height, so half
of every bus landed between the pairs at the SRAMs' height and ran straight along it, where M6 is
the only east-west layer over a pair (6 tracks an edge). The rest of the overflow stood in the
ingress at x = 480 to 560 um. There the cells fill about 65 to 75% of the rows evenly, and some
1,585 wires cross the ingress's centre line: about 530 of the crossbar from each port to the D1
columns at both edges, about 400 inside the neighbour unit, and the rest. Of the overflowed
edges in the ingress at seeds 1 to 3, 61 of 76 lay on a column of the band's M5 straps, which
stand every 5.4 um; the others gathered at x = 502, 512 and 528 um. Each strap joins every rail
of its net with a via whose M4 pad closes an M4 track, so those columns held 22 or 23 tracks an
edge where the others held 24.

Trials top-17a to top-17o ran like top-15a to top-15j, from the synthesized netlist of commit
5168806 with the tile of release 4.0, up to the first global route and the incremental one, at up
to four placement seeds. Figures are tracks over the adjusted capacity, first / incremental.

========= ============================================================ =========================
Trial     Change from release 4.0 (top-15c)                            Overflow, seeds 1 to 4
========= ============================================================ =========================
top-15c   none                                                         29/25, 43/35, 90/78, 77/61
top-17a   D2 boxes in the rows over the SRAMs                          76/61, 66/62, 52/41,
                                                                       111/103
top-17b   17a with the long-net layer range from 150 um (60)           46/38, 90/80, 36/32, 105/97
top-17c   long-net layer range from 150 um alone                       40/32, -, -, -
top-17d   17a with the D1 columns 24 um wide over the SRAMs only       1843/1288, -, -, -
top-17e   17a with a box on a pair moving towards its slot             41/30, 64/54, 31/29, 78/74
top-17f   17e with the long-net layer range from 150 um                48/40, -, -, -
top-17g   17e with the ingress beside the port strip                   37/33, 44/39, 41/30, -
top-17h   17g with D1 columns 8 um wide                                54/44, -, 72/63, -
top-17i   17g without ingress padding                                  129/111, -, -, -
top-17j   17g with 88 rows over the SRAMs (die 100.3 um tall)          85/76, -, 40/33, -
top-17k   17g with 80 rows over the SRAMs (die 98.2 um tall)           49/43, -, 44/39, -
top-17l   17g with the band's M5 straps at 10.8 um                     32/21, 24/12, 24/14, 34/29
top-17m   the band's M5 straps at 10.8 um alone                        41/21, -, -, -
top-17n   17g with the band's M5 straps at 21.6 um                     23/18, 18/15, -, -
top-17o   17l with the band's M6 straps at 10.8 um                     40/36, 20/15, -, -
========= ============================================================ =========================

Top-17a took the overflow off the SRAMs at every seed (0 to 1 track there), but the D2 box of
queues 2 and 5 had been moved off slot 3's and slot 4's pairs to the nearer side, which is the
ingress's edge, and with the box now only over the SRAMs those registers crowded the D1 columns'
upper end. Moved to the pair's side towards their slot (top-17e) they stand between two slots'
pairs. Letting the crossbar's wires onto M2 (the long-net range) and a taller die or wider
ingress did not move the ingress's overflow: the placer spreads the ingress over whatever room it
gets at the same density, and the wires across its centre stay at the height of their ends. The
ingress taking the rows beside the port strip (top-17g) evened the seeds out. Halving the band's
M5 strap columns (top-17l) halved the edges where the ingress's crossing wires lose a track, and
with it the overflow. Halving them again (top-17n) or halving the band's M6 straps as well
(top-17o) took off a few more tracks at one seed and none at the other, for more drop on the
band's rails, and was not kept.

The flow keeps top-17l. Its incremental global route ends with 21, 12, 14 and 29 tracks over at
seeds 1 to 4 (release 4.0: 25, 35, 78, 61), each edge one track over. At seed 1, 14 of the 20
edges in the ingress lie on the remaining strap columns at its centre (x = 509, 520 and 531 um),
the others at x = 463, 528 and 547 um. Detailed routing of seed 1 ended with no violation. Global route still overflows, so the rule to route in detail only
without overflow is still not met.

Sign-off's slack and electrical checks alone (run top-17, on the layout that ``make all`` built
with the top-17l floorplan at seed 1) passed: func setup +29.8 ps at SS (``rast0_data[120]`` into
``g_port[0].u_port.r1_up_y[11]``, the same class of path as before), func hold +8.0 ps at FF (a
scan hop inside the neighbour unit), and 13 of 13 electrical items. The least hold was shift
mode's removal of ``presetn`` at the pclk reset synchronizer, +1.9 ps at FF, where the estimate
at global route had it above the 5 ps margin and padded nothing. The reset pins are now padded to
10 ps at the tree and at global route: 18 delay cells at the tree, and the layout that ``make
all`` builds with them ends its global routes at seed 1 with 28 and 24 tracks over, detailed
routing with no violation.

Hold on the SRAM read data, and the gated trees' rule (after release 5.0)
-------------------------------------------------------------------------

Two findings on the release 5.0 layout (top-18) led to the trials below.

The SRAM outputs class of hold buffers (385, new in top-18) lay wholly on the read data of slots
3 and 4: hold repair had padded each of the 128 read-data bits of both slots. The flow's clock
report after global route had those four SRAMs 73 to 89 ps ahead of the registers' mean at FF,
against the aim of 50 ps. Their pairs stand at their tiles' outer ends, and the nearest tree net
within reach of them was the tap's own, the earliest there is; every later net in reach was too
late. The SRAM branch now takes delay cells (BUFx2) ahead of its buffer, one at a time while each
brings the SRAMs nearer the aim at FF: two for each of slots 3 and 4, which end within 3 ps of the
aim at the tree.

Counting the routed wires of top-18 across the ingress's centre (x = 518 um, y = 50 to 85 um, where
global route overflowed) gave 1,132 nets: about 525 from the port FIFOs' read side to the D1
columns (the crossbar, which needs each port's bus across once), about 390 inside the neighbour
unit (its history feeds the lookups of all four ports), about 80 from the port registers into the
neighbour unit, and some 20 clock nets on M6 between y = 60 and 75 um. 731 of the 1,132 are driven
by repair buffers, but traced back through the buffers they are 1,057 signals: buffer trees add 75
crossings. The clock nets are the roots of the trees behind the port FIFOs' entry gates and the
neighbour unit's gates, whose registers spread over 70 to 130 um of the ingress, and they carried
the tree's non-default rule (double spacing). The overflowed edges themselves still lay on the M5
strap columns (x = 509, 520 and 531 um) and at a cluster of the neighbour unit's history shift
logic (AO32 and AND5 cells) at x = 517 to 521 um, where the router left 12 to 17 tracks an edge.

Trials top-19a to top-19i ran like top-17a, from the synthesized netlist of commit 3d6f5c9 with
the tile of release 5.0, to the incremental global route. Figures are tracks over the adjusted
capacity, first / incremental, at placement seeds 1 to 4 (seed 1 is the flow's own draw).

========= ============================================================ =========================
Trial     Change from release 5.0 (top-18)                             Overflow, seeds 1 to 4
========= ============================================================ =========================
top-18    none (release 5.0)                                           28/24, -, -, -
top-19a   no non-default rule on any clock tree                        21/15, 9/9, 22/17, 19/12
top-19b   each port's FIFO in a box under its pins, the ingress's      detailed placement failed
          height                                                       (boxes overlapped)
top-19c   each port's FIFO in a box under its pins, in a band 16.2 um  89/86 (21.6 um: 316/392;
          high under the port strip                                    with 19a: 77/62)
top-19d   delay cells on the SRAM branches                             52/46, 11/10, 19/8, 23/23
top-19e   19d with no non-default rule on any clock tree               34/18, 12/8, -, -
top-19f   19d with the default rule on the trees behind clock gates    32/24, 14/9, 9/7, 19/17
top-19g   19a with the ingress's cells of five inputs or more padded   73/66, 65/53, 34/15, -
          by two sites
top-19h   19f with each band M5 strap pair split, VSS 5.376 um from    19/13, 16/15, 15/11, 11/9
          VDD
top-19i   19d with the M5 strap pairs split                            30/20, -, -, -
========= ============================================================ =========================

The FIFO boxes pushed the rest of the ingress into its lower rows, which then overflowed at x =
490 and 540 um. Padding the wide cells spread the whole ingress, as two sites of padding had in
top-15d. The non-default rule on the clock trees cost tracks at every seed but one: with it taken
off the trees behind the gates (top-19f), the incremental overflow at seeds 1 to 4 summed 57
tracks against 87 for top-19d; taken off every tree (top-19a, top-19e) it was much the same, and
the trunk and the taps' trees, which run along the band, keep it. Splitting the M5 strap pairs
halves the M4 tracks that each strap column loses, and took off a few more tracks, but at seeds 1
and 4 the tree builder then built a deeper tree (18 levels against 16) and the registers' mean
arrival after global route rose by 100 and 35 ps; it is not kept. The seed-to-seed spread (7 to 24
tracks for one flow) is larger than what any of these moved.

The flow keeps top-19f (commit d2de3a4). At its own seed, the layout that ``make all`` builds ends
its global routes with 32 and 24 tracks over, the same as top-18, and detailed routing with no
violation; hold repair put in 6,667 buffers against 7,482 (tile outputs 3,669, input ports 2,695,
rasterizer ports 168, scan hops 109, other registers 17, neighbour unit 9; no SRAM outputs). Global
route still overflows, so the rule to route in detail only without overflow is still not met.

Sign-off's slack and electrical checks alone (run top-19, on that layout) passed: func setup
+27.2 ps at SS (``rast0_data[111]`` into ``g_port[0].u_port.r1_up_y[11]``), func hold +8.8 ps at FF
(a scan input inside the neighbour unit), shift hold +5.7 ps at FF (the removal of ``presetn``),
and sign-off's clock skew 37.5 ps (43.3 ps in top-18). The release run top-20 judged the same
layout.

Congestion after release 6.0: the ingress's centre line as a cut
-----------------------------------------------------------------

The global routes of the release 6.0 layout at its own seed were written out as guides, and every
net whose guide crosses the ingress's centre line (x = 518.5 um) between y = 42 and 88 um, the
ingress's height, was counted and traced to its ends (trial top-21a at seed 1, which has the same
ingress). 1,610 nets cross it 1,806 times: about 590 nets of the neighbour unit's own logic (its
history shift and lookup logic, which spread over the ingress's width), about 530 of the crossbar
from the port FIFOs to the D1 columns at both edges, about 150 from the port registers into the
neighbour unit, and some 50 of the arbiter. The guides put 686 of the crossings on M2, 722 on M4
and 398 on M6: every 0.57 um gcell edge along the line was within a track or two of its adjusted
capacity over the whole height, and the overflowed edges are where a local peak tips it over.
Above and below the ingress (the port strip's rows and the slot rows) the same line had room left.

The flow held every net whose pins lay more than 60 um apart along the band to M4-M7, so that the
placement's estimates count the upper layers' lower resistance. 1,636 nets met that bar, among
them nearly all of the crossbar and the neighbour unit's history wires, which therefore could not
take M2 and M3 inside the ingress. With the bar above the ingress's width (190 um; 23 nets) the
incremental global route's overflow at seeds 1 to 4 fell from 24, 9, 7 and 17 tracks to 5, 10, 4
and 8, and setup after the repairs at global route was as before (+23.7 ps against +24.7 ps at
seed 1).

Trials top-21a to top-21i ran like top-19a, from the synthesized netlist of commit d2de3a4 with the
tile of release 6.0, to the incremental global route. Figures are tracks over the adjusted
capacity, first / incremental, at placement seeds 1 to 4 (seed 1 is the flow's own draw).

========= ============================================================ =========================
Trial     Change from release 6.0 (top-19f)                            Overflow, seeds 1 to 4
========= ============================================================ =========================
top-19f   none (release 6.0)                                           32/24, 14/9, 9/7, 19/17
top-21a   nets held to M4-M7 only beyond 190 um, not 60 um             7/5, 14/10, 3/4, 11/8
                                                                       (seeds 5, 6: 15/12, 10/10)
top-21b   21a, with placement judging its routes at the router's       6/5, 5/4, -, -
          25% adjustment
top-21c   21a, with a density screen of 55% over x 460-575, y 48-82    28/24, 9/10, -, -
          um during global placement
top-21d   21a, with each band M5 strap pair split (VSS 5.376 um from   11/10, 10/9, 10/7, 17/13
          VDD)
top-21e   21a, with the band's M6 straps at 10.8 um                    5/6, 9/9, 7/7, 14/13
top-21f   21a, with the ingress down to the band's lower edge (into    5/4, 66/53, 14/5, 80/60
          the slot rows at the centre)
top-21g   21a, with the D1 columns 24 um wide and 24 um high under     23/20, 37/35, 26/23, 39/40
          the port strip
top-21h   21a, with the neighbour unit's 16 history entries fixed in   1433/2154, 480/2637, -, -
          stripes of a 48 um column at the ingress's centre, entry     (96 um, two rows: 634/802;
          by entry, bit by bit, before global placement                120 um, one row: 172/205)
top-21i   21a, with 84 rows over the SRAMs (the die 3.24 um taller)    20/17, 4/4, 4/1, 15/10
========= ============================================================ =========================

Judging placement's routes at the router's adjustment moved the placer's own routing estimate by
under 3% (its worst edges lie over the macros, not in the ingress), and the two seeds are within
top-21a's spread. A density screen (a partial placement blockage taken off
again before legalization) in the ingress's centre pushed the centre's cells out to its edges,
which then overflowed. Splitting the M5 strap pairs and halving the M6 straps, each of which gave
the ingress's edges a few tracks back, did not move the overflow beyond the seed-to-seed spread.
Extending the ingress into the slot rows at the centre sent the register block and test logic that
stands there to the slot rows under slot 3's inner SRAM, whose read data then overflowed at x =
410 um. Shorter, wider D1 columns pulled the crossbar's ends up into the rows under the port strip.
The neighbour unit's history (16 entries of 65 bits) lies bit by bit across the ingress's width:
each entry's registers spread over x = 455 to 581 um, so that the lookups' match and select
logic of every entry crosses the centre. Holding the entries in stripes of a column instead
(top-21h) put that logic's wires across the column's narrow width, which overflowed by hundreds of
tracks even at 120 um. A die 3.24 um taller gave the ingress 7% more height, but the placer spread
the ingress over it at the same density, and the overflow stayed within top-21a's spread.
A first density screen (x 495-545, y 45-85 um, 50%, on the release 6.0 flow) was left in place
and stopped detailed placement, since it also covered fixed tap cells; the screen of top-21c is
taken off before legalization.

Three probes ran on the global routes of top-21a at seed 1 alone (routing the same clock tree
database again, nothing kept):

- Global routing without timing (``-critical_nets_percentage 0``): 14 tracks over, against 7.
- Padding the cells within 1 or 2 um of each overflowed edge by 1 to 4 sites, legalizing and
  routing again, three rounds: 7 tracks became 11, 5 and 13; 4, 15 and 10; 11, 8 and 4. The
  overflow moves from edge to edge and does not converge.
- Global routing at a 23% and a 20% adjustment in place of 25%: 10 tracks over at 23%, none at
  20%. About 7% more capacity across the ingress, or as much less demand, is what the last tracks
  ask for. The flow keeps 25%; this was a measurement of the margin only.

The flow keeps top-21a (commit 0e7b2aa). At its own seed the layout that ``make all`` builds ends
its global routes with 7 and 5 tracks over (release 6.0: 32 and 24), two of the five over slot 3's
inner SRAM at y = 55 um (queue buses from the west D1 column and a memory test wire, on M6, the
only east-west layer over an SRAM) and three in the ingress; detailed routing ends with no
violation. Global route still overflows, so the rule to route in detail only without overflow is
still not met. The release run of that commit (run top-21, release 7.0) signed the layout off:
func setup +24.3 ps at SS (``rast0_data[102]`` into ``g_port[0].u_port.r1_left_x[10]``), hold
+7.7 ps at FF (a scan input inside the neighbour unit) and clock skew 27.3 ps.

Clock arrivals on the routed top (release 6.0)
----------------------------------------------

Sign-off's clock skew on the release 6.0 layout (run top-20) is 37.5 ps: the spread of the core
clock's 8,162 register clock pins at SS, 449.4 to 486.9 ps. The flow's own extraction of the same
routed database (the eco stage's rules, slow corner with its 5% late derate) was set beside it pin
by pin: the flow's arrivals divided by 1.05 lie on average 1.3 ps above sign-off's, within -9.1 to
+6.0 ps of it at every pin. The spread is the same in kind in both: the port registers and the
neighbour unit earliest (sign-off's unit means 458 to 461 ps), the eastern queues' slots and
distribution next (460 to 471 ps), the western ones latest (472 to 479 ps); sign-off has the western
half 6 to 7 ps later again, relative to the eastern, than the flow has it.

The router's repair of a standing, routed clock tree was tried on that database, judged by skew
with the tree's 20 ps limit. It measures skew over all of the clock's sinks, which here include
the SRAM branch that leads the registers by design and the tiles' clock pins that are taken early
by the tiles' insertion delay, and it read 141.9 ps; its one round made that 146.3 ps and was
undone, so it cannot aim at the registers' spread. Nothing of this probe is kept, and the spread
stays above the tree's target (see the README's open items).
