Tile placement
==============

Runs tile-01 and tile-02 took the first complete tile RTL (recirculation depth 10) through
synthesis, floorplan, grid, scan swap, global placement, scan stitch and detailed placement.

Synthesis gave 8,190 cells (3,802 registers, 26 clock gates) and 1,560.7 um2. The scan swap
turned every DFFHQN flop into an SDFH flop, which took the cell area to 1,837.9 um2. The core was
sized from that area plus 15% for the clock tree and repair, at 58%.

The registers of each unit fell south in the order of the data flow without any region or fence:
input buffer at y = 26 um, tests 21, recirculation buffer 15, loop 6.5 and dispatch 2.5 (core
30 um tall).

Cause and fix
-------------

The placer's timing repair and the design repair had no list of barred cells, so they brought the
weak xp cells that synthesis bars back onto the worst path (NAND2xp5, NOR2xp33, INVxp67). Every
layout session now bars the same cells as synthesis.

The core was sized 4:1, which left the outline with its margin at 3.79:1. The floorplan now solves
for the outline, and the core became 123.822 x 29.430 um in a 125.982 x 31.590 um outline
(3.99:1).

=============================== ======== ==========================================
Run                             WNS      Worst path
=============================== ======== ==========================================
xp cells allowed in repair      +106.0   loop pick to the recirculation buffer
xp cells barred (tile-01)       +114.0   u_recirc_buffer.fill[1] to u_loop.next_second[13]
outline 3.99:1 (tile-02)        +99.9    u_dispatch.credit_return[0] to u_dispatch.credit[5]
=============================== ======== ==========================================

Strap pitch
-----------

The pitch was set from the tile's share of the drop (0.6%) with the router's own static analysis,
fed at the M6 pins, at the typical corner with an input activity of 0.2 (18.2 mW, before the
clock tree). Figures are the worst drop in per cent of 0.7 V, VDD and VSS.

========= ========= ============= ========================
M5 pitch  M6 pitch  Worst drop    Note
========= ========= ============= ========================
5.4 um    5.4 um    0.83 / 0.95
2.7 um    5.4 um    0.59 / 0.57   kept
5.4 um    2.7 um    0.70 / 0.86
2.7 um    8.1 um    0.65 / 0.67
========= ========= ============= ========================

The rails between M5 straps carry most of the drop, so M5 went to 2.7 um. The M6 pairs at 5.4 um
take about 14% of the M6 tracks, and the routability check passed with its tightest spot at the
dispatch registers (98 to 99% of easy fill). The sign-off drop on the routed tile with the bench's
activity was 0.137% (run tile-05).

Not checked at this stage: hold with a built tree, the fast corner, and shift mode.
