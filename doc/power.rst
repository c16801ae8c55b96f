===================================
Hatchetfish-SRR power and IR drop
===================================

Hatchetfish-SRR draws its power from bumps on a 50 um grid over the top
``srr_top``. The top's M9 and M8 meshes carry it to M7 straps over the whole
core, which feed the band's own grid and drop onto the M6 supply pins of the
eight ``srr_tile`` placements. This document gives the power of each level at
the peak workload and the static IR drop that follows from it. The grid
itself, the bump pattern and the limits are given in the Hatchetfish-SRR
specification, section "Power grid and IR drop".

Every figure here comes from the sign-off command's ``power`` and ``ir``
checks: the tile's from run tile-18, the top's from run top-31 (release 11.0),
and the placed tile's from the runs of ``make tile-placement-ir`` described in
section Tile placements. The tile's layout is that of run tile-05, which runs
tile-06 to tile-14 and tile-16 to tile-18 signed off unchanged, and the top's
is release 11.0's, laid out with the flow of release 8.0 (that of trial
top-21a with the clock leaves balanced by threshold voltage after routing)
with release 11.0's clock tree and held port buffers. Power is taken at the typical
corner (TT, 0.7 V) in func mode, with the core clock at 888 ps, parasitics
extracted from the routed layout and the activity of each level's ``workload``
bench run on its final netlist. Glitches are not counted, because the workload
runs without cell delays.

Power at the peak workload
==========================

The tile's workload run feeds it failing, fully covered 4x4-rate footprints,
so that its split loop and both dispatch lanes work every cycle. The top's
workload run saturates all four rasterizer ports with such footprints, each
port sending one footprint to every queue in each group of eight, so that
every tile's split loop and both dispatch lanes also work every cycle (64
fragments a cycle), and its power is counted over the first of the run's four
40,000-cycle windows (2,302.35 to 37,822.35 ns, seed 1). The top's bench simulates the tiles as
RTL, but each tile counts with the power of the tile's own run. Each queue
SRAM counts the specification's 2 mW, given as ``power.macro_mw``. The SRAM's
platform Liberty view carries placeholder internal power and leakage, so
sign-off reads it through a copy without them
(``scripts/sram_power_view.py``). The SRAM figures rest on that typical-only
view and on the specification's 2 mW, and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Power (mW)
     - ``srr_tile`` (tile-18)
     - ``srr_top`` (top-31)
   * - Total
     - 2.575
     - 70.46
   * - Internal
     - 1.827
     - 9.676
   * - Switching
     - 0.744
     - 8.060
   * - Leakage
     - 0.004
     - 0.124
   * - Macros
     - 0
     - 52.65
   * - Clock network
     - 0.942
     - 3.956
   * - Sequential
     - 1.335
     - 5.352
   * - Combinational
     - 0.297
     - 8.499
   * - Workload window
     - 1,751 ns
     - 35,520 ns

The clock network, sequential, combinational and macro groups add up to each
level's total. Internal, switching and leakage power cover the cells and, at
the top, the SRAMs' pins, but not the power that ``power.macro_mw`` or the
tiles' own runs add. The top's macro power is the 16 SRAMs at 2 mW (32.0 mW), the
eight tiles at 2.575 mW (20.60 mW) and 0.05 mW of switching on the SRAMs'
pins. The top's own cells draw 17.81 mW (release 10.0's layout, run top-30:
18.41 mW; run top-26, with the workload's positions drawn independently: 18.04
mW). Release 11.0's tree has 445 leaves in place of 613, and its clock network
draws 3.96 mW against 4.48 mW.

Feed model
==========

The sign-off command solves each supply net alone, with ideal sources at the
net's feed points and the kit's layer and via resistances. Bumps and package
carry no resistance in this model.

The top is fed at its bumps. Bumps sit on a 50 um grid from 25 um off the
die's lower-left corner, VDD and VSS alternating along rows and columns, with
pads 25 um across. The routed die, 1,037.8 um by 96.0 um, holds 21 columns at
y = 25 and 75 um, 42 bumps with 21 on each rail. The M9 straps come in pairs
every quarter bump pitch, so each pad covers two straps of its own net.
``flow/srr_top.sources.tcl`` (``make power-sources``) writes three feed points
on each of these straps under each pad, at the pad's centre row and 8.33 um
either side of it, since a pad touches a strap over its whole width. That
gives 126 feed points a rail, in ``power.sources``.

The tile is fed on its M6 supply pins: six straps a rail, 0.288 um wide at a
5.4 um pitch. In its own sign-off run each pin strap is an ideal source along
its whole length. Under the top it is fed only where a top M7 strap (0.544 um
wide, one a rail every 10.8 um) crosses it and drops onto it through a via.
``scripts/tile_feed_points.tcl`` finds these vias in the top's routed layout
and writes one sources file a placement, in the tile's coordinates, with three
feed points across each via. ``signoff/srr_tile_placed.toml`` is the tile's
own configuration with these sources in place of its pins. The tile pitch of
129.936 um is 12 M7 pitches and 0.336 um, so the crossings move 0.336 um
west across the tile from one placement to the next. From u_tile5 on, the
westmost VDD crossing falls outside the tile, which then has 11 VDD vias on
each strap instead of 12, and its first VDD via stands 9.8 to 10.5 um from
its west edge.

The top's own analysis holds the tiles' M6 pin straps as wires between the M7
vias and draws each tile's 2.575 mW as one instance. It reports one voltage a
tile and none for the cells inside, so the drop within a tile is taken from the
tile's runs.

Static IR drop
==============

The specification allows 3% a rail at 1.25 times the peak-workload power.
The drop scales with the current, so the limit at the simulated power is
2.4%, shared as 0.6% for the tile, from its M6 pins, and 1.8% for the top,
from the bumps to the tiles' pins and the band's cells.

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 10 38 14

   * - Level
     - Rail
     - Drop (%)
     - Drop (mV)
     - Worst pin (um)
     - Limit (%)
   * - ``srr_tile``, pins fed along their length (tile-18)
     - VDD
     - 0.146
     - 1.02
     - ``clkbuf_leaf_14_clk`` (61.668, 14.31)
     - 0.6
   * - 
     - VSS
     - 0.159
     - 1.12
     - ``clkbuf_leaf_2_clk`` (61.56, 14.58)
     - 0.6
   * - ``srr_tile`` at its worst placement (``make tile-placement-ir``)
     - VDD
     - 0.170
     - 1.19
     - ``clkbuf_leaf_14_clk`` (61.668, 14.31), at u_tile2
     - 0.6
   * - 
     - VSS
     - 0.180
     - 1.26
     - ``clkbuf_leaf_2_clk`` (61.56, 14.58), at u_tile5
     - 0.6
   * - ``srr_top`` (top-31)
     - VDD
     - 1.303
     - 9.12
     - ``sram_clock_1`` (193.914, 73.44)
     - 1.8
   * - 
     - VSS
     - 1.344
     - 9.41
     - ``sram_clock_3`` (397.926, 73.71)
     - 1.8

The tile's worst drop is at clock-tree leaf buffers near its centre, about
midway between its east and west ends and between two M6 straps of each rail.
The top's worst drop is at the clock buffers that feed the SRAM pairs of slot
1 (VDD) and slot 3 (VSS), each a large buffer switching every cycle in the gap
between the pair's two SRAMs. Slot 3's branch buffer has the two delay cells
of its branch beside it, near the SRAMs' upper edge. Of the other branch
buffers, slot 0's read the highest VSS drop in run top-26, 1.323% at (63.882,
73.71) um (``ir/VSS.voltage.csv``). The worst VSS drop stands 0.46 points and
the worst VDD drop 0.50 points under the top's share of 1.8%.

The levels' drops add. Taking the worst of each level, wherever it lies,
gives at most 1.303% + 0.170% = 1.473% on VDD and 1.344% + 0.180% = 1.524%
on VSS, against the 2.4% at the simulated power (1.84% and 1.91% at 1.25 times
it, against 3%). No analysis of both levels in one solution was run.

Tile placements
---------------

The eight runs of ``make tile-placement-ir`` feed the tile at the M7 vias of
each placement in the top's layout of run top-14, where they gave the same
table as on run top-13's. Each runs the ``power`` and ``ir`` checks alone on
the tile's layout of run tile-09 (verdict SIGNOFF PARTIAL, since the other
checks are left out), with the tile's own workload, 2.575 mW at every
placement. The table was not made again for the layouts of runs top-18,
top-20, top-21, top-23, top-26 and top-31. ``make tile-feed-points`` on top-18's
layout writes sources files identical to those of top-14's layout for all
eight placements. Top-20's final DEF holds the same supply wires and vias and
the same tile placements as top-18's. Top-21's layout changes only the layers
of long signal nets, which placement sets after the grid is built. Its final
DEF holds the supply wires and vias of its own grid stage, whose floorplan and
grid steps are unchanged since release 6.0, and the same tile placements.
Top-23's final DEF holds the same supply wires and vias and the same tile
placements as top-21's, so on these layouts the runs would read the same
inputs. Top-26's layout is built from a new netlist by the same floorplan and
grid scripts. Its final DEF holds the same tile placements and, on each
placement's pins, the number of M7 vias that the table gives, but its
feed-point files were not written again and its supply wiring was not compared
with top-23's. The tile's layout is the same in runs tile-09, tile-13, tile-14
and tile-16. The worst pins are the same at every placement:
``clkbuf_leaf_14_clk`` (61.668, 14.31) on VDD and ``clkbuf_leaf_2_clk``
(61.56, 14.58) on VSS, in the tile's coordinates.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 18 18 18

   * - Placement
     - x (um)
     - x mod 50 um
     - M7 vias, VDD / VSS
     - VDD drop (%)
     - VSS drop (%)
   * - u_tile0
     - 1.296
     - 1.30
     - 72 / 72
     - 0.167
     - 0.170
   * - u_tile1
     - 131.232
     - 31.23
     - 72 / 72
     - 0.169
     - 0.170
   * - u_tile2
     - 261.168
     - 11.17
     - 72 / 72
     - 0.170
     - 0.175
   * - u_tile3
     - 391.104
     - 41.10
     - 72 / 72
     - 0.169
     - 0.177
   * - u_tile4
     - 521.040
     - 21.04
     - 72 / 72
     - 0.169
     - 0.177
   * - u_tile5
     - 650.976
     - 0.98
     - 66 / 72
     - 0.166
     - 0.180
   * - u_tile6
     - 780.912
     - 30.91
     - 66 / 72
     - 0.165
     - 0.179
   * - u_tile7
     - 910.848
     - 10.85
     - 66 / 72
     - 0.161
     - 0.179

Fed only at the crossings, the tile's drop rises from 0.146% to at most 0.170%
on VDD and from 0.159% to at most 0.180% on VSS, 30% of its limit at the
worst placement. The spread over the eight placements is under 0.01% on each
rail. Most of the drop, the 0.146% and 0.159% that remain with the pins fed
along their whole length, lies below the M6 pins, so the offset of the
crossings moves it little.

Drop maps
=========

Each map shows one rail's drop at every cell pin, binned, with each bin
showing its worst pin. The colour scale runs from zero to the map's own worst
drop, which is ringed. Grey bins hold no cell pin: the SRAMs, the channels
and, in the top's maps, the tiles, which the top's analysis sees as one
instance each.

.. figure:: images/ir_srr_tile_VDD.png

   VDD drop of ``srr_tile`` fed along its pins, run tile-18. Generated by
   ``make ir-pictures`` (``scripts/ir_picture.py``) from the run's
   ``ir/VDD.voltage.csv``.

.. figure:: images/ir_srr_tile_VSS.png

   VSS drop of ``srr_tile`` fed along its pins, run tile-18. Generated by
   ``make ir-pictures`` (``scripts/ir_picture.py``) from the run's
   ``ir/VSS.voltage.csv``.

.. figure:: images/ir_srr_tile_placed_VDD.png

   VDD drop of ``srr_tile`` at placement u_tile5, fed at the top's M7 vias
   (tile-09 layout, top-14 feed points), from the
   u_tile5 run of ``make tile-placement-ir``. Generated by ``make
   ir-pictures`` (``scripts/ir_picture.py``).

.. figure:: images/ir_srr_tile_placed_VSS.png

   VSS drop of ``srr_tile`` at placement u_tile5, its worst, fed at the top's
   M7 vias (tile-09 layout, top-14 feed points), from
   the u_tile5 run of ``make tile-placement-ir``. Generated by ``make
   ir-pictures`` (``scripts/ir_picture.py``).

.. figure:: images/ir_srr_top_VDD.png

   VDD drop of ``srr_top``, run top-31, 2 um bins. Generated by
   ``make ir-pictures`` (``scripts/ir_picture.py``) from the run's
   ``ir/VDD.voltage.csv``.

.. figure:: images/ir_srr_top_VSS.png

   VSS drop of ``srr_top``, run top-31, 2 um bins. Generated by
   ``make ir-pictures`` (``scripts/ir_picture.py``) from the run's
   ``ir/VSS.voltage.csv``.

Running the analysis again
==========================

On a new top layout, ``make tile-placement-ir`` writes the feed points from
``build/srr_top/final/srr_top.def`` (``TOP_LAYOUT``), runs the tile's power
and IR at each placement on 4 cores, one after another, into
``build/signoff/srr_tile_placed``, and writes the table above to
``table.rst`` there. It fails when a placement's run fails. The pictures are
drawn again from given sign-off folders with::

   make ir-pictures TILE_RUN=tile-18 TOP_RUN=top-31 \
       TILE_SIGNOFF=<tile folder> TOP_SIGNOFF=<top folder> \
       PLACED_RUN="tile-09, top-14 feed" PLACED_SIGNOFF=<placement folder>

``make tile-feed-cases`` shows the feed-point script stopping on a tile pin
strap that no M7 via reaches.

Limits of the analysis
======================

- The drop is static. Dynamic drop and current density (electromigration)
  are not judged, although each run's ``ir/*.current.csv`` holds the
  currents.
- The levels are solved apart and their drops added as a bound.
- The placed-tile runs give every placement the tile's own workload power,
  which is also what the top counts for each tile. Over its power window the
  top's workload gives 64 fragments a cycle, the tiles' peak (eight a tile).
- The SRAMs' power is the specification's figure on a typical-only view, so
  the top's figures are estimates.
- The placed-tile runs are ``--only power,ir`` runs and are no sign-off.

Earlier layouts
===============

The top's earlier layouts read as follows in their sign-off runs, all on the
same tile layout, feed points and SRAM power. The top's M7 straps over the
tiles have not moved, so the table of the eight placements holds for each
(``make tile-feed-points`` gives the same files on the layouts of top-14,
top-16 and top-18, top-20's supply wiring is top-18's, top-21's is built by
the same grid scripts, and top-23's is top-21's). Top-26 holds the same number
of M7 vias on each placement, but its feed points were not written again
(section Tile placements). The band's M5 straps stand 10.8 um apart in top-18,
top-20, top-21, top-23 and top-26 and stood 5.4 um apart in top-16. Top-18's
drop is higher on both rails than that of any earlier layout, and top-20's VSS
drop is higher still, at the delay cells beside slot 3's SRAM clock buffer.
Top-21's VDD drop is the highest of all, and its VSS drop lies below top-18's.
Top-23 changes the threshold voltage of 153 of top-21's clock buffers and
reads the same drops at the same points. Top-26, placed and routed again from
release 9.0's netlist, reads 1.305% on VDD and 1.359% on VSS, the latter at
slot 3's branch buffer. Top-30 (release 10.0) judges top-26's layout at the
peak workload as the specification now defines it and reads 71.06 mW, 1.306%
and 1.361%. Top-31 (release 11.0), laid out again with the balanced clock tree
and the held port buffers on the same floorplan and grid scripts, reads 70.46
mW, 1.303% and 1.344% at the same points (section Static IR drop).

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 9 9 9 9 9 9 9 9

   * - Figure
     - top-11 (layout of top-08)
     - top-12 (release 1.0)
     - top-13
     - top-14
     - top-16 (release 4.0)
     - top-18 (release 5.0)
     - top-20 (release 6.0)
     - top-21 (release 7.0)
     - top-23 (release 8.0)
     - top-26 (release 9.0)
   * - Power (mW)
     - 67.24
     - 66.33
     - 65.65
     - 65.90
     - 66.17
     - 65.90
     - 66.00
     - 66.36
     - 66.35
     - 70.70
   * - Clock network (mW)
     - 4.09
     - 3.69
     - 3.57
     - 3.86
     - 4.05
     - 3.68
     - 3.73
     - 4.07
     - 4.06
     - 4.51
   * - VDD drop (%)
     - 0.887
     - 0.905
     - 0.993
     - 0.948
     - 0.924
     - 1.301
     - 1.299
     - 1.352
     - 1.352
     - 1.305
   * - VSS drop (%)
     - 1.082
     - 1.003
     - 1.004
     - 1.005
     - 1.031
     - 1.359
     - 1.569
     - 1.321
     - 1.321
     - 1.359
