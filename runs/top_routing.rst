Top clock tree and routing
==========================

Run top-04 built the clock tree, run top-05 routed the top on the first routed tile's views, and
run top-06 rebuilt the whole top on the final tile's views after the MBIST changes.

Clock tree
----------

Building a tree for each tap and gated net in separate calls left the branches unbalanced:
registers arrived between 610 and 1,036 ps at the slow corner, and hold repair stopped after
20,875 buffers. The trunk (BUFx16f, balanced along the band, a tap over each tile centre) is now
kept as built, and one call from the source builds and balances everything below it. The SRAMs'
clock pins are taken off before the tree and hung on their own buffer after it.

=================== ==================== ==================== ======================
Sinks (run top-06)  Slow corner          Fast corner          Target
=================== ==================== ==================== ======================
top registers       675 to 718 ps        341 to 372 ps        one arrival
tile clock pins     188 to 209 ps ahead  87 to 102 ps ahead   the tile's insertion
                                                              (205 to 220, 111 to 120)
SRAM clock pins     78 to 105 ps ahead   39 to 53 ps ahead    about 50 ps ahead
=================== ==================== ==================== ======================

Routing
-------

Global routing with 32 rows over the SRAMs failed (2,882 nets across the ingress edges for 2,002
tracks), so the band above the SRAMs grew to 80 rows and the die to 96 um. Detailed routing then
left about 2,000 violations, all on M4 at the pin edges of the SRAMs in five of the eight slots.
The clean slots had an M5 track crossing each pin between its centre and the SRAM's own supply
stripe, so the SRAMs now move along the sites (at most 0.27 um) to such a place. After that,
detailed routing ended with no violation.

Design repair at global route buffered 6,826 long wires and took setup from -154 to -893 ps, so
only setup and hold repair run there.

======================================= ========== ========== ===============================================
Run                                     Setup (ps) Hold (ps)  Note
======================================= ========== ========== ===============================================
top-05 first routed, sign-off slack     +61.9      +4.3       old tile views; shift mode failed on the reset
                                                              feedthroughs and a removal check
top-05b rebuilt on new tile views       -174.4     met        u_slot0.local_address: the MBIST address went
(flow extraction)                                             500 um from the centre in one cycle
top-06 test bus registered per slot     -56.7      met        g_distribution[4] d1_data, from the arbiter's
(flow extraction)                                             crossbar to queue 4's first band register
======================================= ========== ========== ===============================================

In run top-06 the worst setup slack was +20 ps at global route and -56.7 ps after detailed
routing. The capture clock of the D1 registers arrives about 100 ps earlier after detailed
routing than at global route, where setup repair had moved late registers' clocks. This is the
open setup miss of the top; the sign-off figures are in the top's sign-off record.

Global routing of run top-06 still ended with 8,077 overflowed tracks on 6,426 gcell edges, which
detailed routing resolved with no violation; the rule to route in detail only without overflow was
not met. Hold repair put in 8,511 buffers at the tree and 7,553 at global route.

Slew patch and the tie-cell trial (runs top-08 and top-08b)
------------------------------------------------------------

Run top-07's sign-off found eight pins over the library's 320 ps slew limit at SS. Five were
long band wires (210 to 260 um) from the ingress at the die's centre to slots 3 to 5, each driven
by a buffer that setup repair put in at global route (BUFx16f to BUFx24) and ending on one
BUFx2; the eco stage's routed repair rounds had tried them and were taken back, since each round
that repaired all slews at once cost setup elsewhere. Three were on one net of the constant
write-mask tree: synthesis leaves one tie cell for the 1,024 write-mask pins of the sixteen queue
SRAMs, repair built a tree of 386 buffers behind it, and a BUFx2 of that tree drove eight mask
pins (42 fF). The flow's timer leaves a constant's arcs off, so it read no slew on that tree.

Run top-08b gave each constant load a tie cell of its own before global placement (1,036 tie
cells). The tie cells crowded the gaps between each slot's SRAM pair, where the SRAMs' pins face
each other: global routing ended with 12,821 overflowed tracks (8,077 before) and detailed routing
with 663 violations, most over ``u_slot3.u_ram.u_lo``. The trial was taken back.

Run top-08 keeps the layout of top-06 and adds a slew patch stage after the eco stage
(``flow/srr_top.patch.tcl``): every net within 10% of the limit on the flow's extraction, and
every buffer behind a tie cell whose delay calculation gives such a slew, is mended alone. Eight
long wires got a BUFx12f half way along, and two constant-tree buffers went from BUFx2 to BUFx4;
only those cells moved and only their nets were routed again, with no violation. The flow's
extraction then read setup +8.7 ps at SS and hold +5.5 ps at FF, and no pin over the limit.
The layout up to the eco stage is the same as run top-06's: every stage's DEF of a clean rebuild
equals the earlier one.

Clock arrivals of run top-08 (flow extraction at global route, after repair):

=================== ==================== ==================== ======================
Sinks               Slow corner          Fast corner          Target
=================== ==================== ==================== ======================
top registers       676 to 813 ps        334 to 446 ps        one arrival (mean 712,
                                                              367)
tile clock pins     189 to 238 ps ahead  83 to 118 ps ahead   the tile's insertion
SRAM clock pins     88 to 130 ps ahead   42 to 67 ps ahead    about 50 ps ahead
=================== ==================== ==================== ======================

The spread of the top's register arrivals (137 ps at SS) is mostly setup repair at global route
moving late registers' clocks; the sign-off's clock check judges the registers at the ports.

