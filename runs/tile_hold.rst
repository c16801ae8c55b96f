Tile hold margin
================

Runs tile-03 and tile-04 built the clock tree from the clock pin at the north centre (3,802 sinks,
360 buffers, depth 6, 236 to 245 ps of insertion at SS, 8.5 ps of skew by the tree builder), then
repaired setup at SS and hold at FF, routed and filled the tile.

Cause
-----

With a 15 ps hold margin, repair put 2,514 hold buffers (BUFx2 and BUFx4) on the 3,800 scan
hops from QN to SI, whose FF hold slack after the tree lies between 0 and 15 ps. The routed
utilization came to 59.6%, outside the 57.5 to 58.5% that rounds to the 58% target. Sign-off read
FF hold at +12.9 ps against the router's +13.2 ps, so the router's figure holds to within 0.3 ps.

Fix
---

The margin was cut to 12 ps (about 2 ps are lost in routing and 4 to 6 ps to flat timing), and the
HB1xp67 delay cell was freed for hold repair alone. The ECO stage on the routed tile repairs only
below 6 ps, and made no change.

======================== ====================== ============== ==================
Run                      Hold cells             Routed util.   FF hold (sign-off)
======================== ====================== ============== ==================
margin 15 ps (tile-03)   2,514                  59.6%          +12.9 ps
margin 12 ps (tile-04)   1,920 + 21 at route    58.3%          +10.2 ps
======================== ====================== ============== ==================

Not checked: flat timing across the tile boundary, which the 4 ps left in hand rests on.
