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
