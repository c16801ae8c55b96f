Top sign-off
============

Whole sign-off runs of the top stand here, the latest first. Run top-07 judged the layout of run top-06; run
top-09 judged that layout with the slew patch (run top-08), built by ``make signoff`` in a fresh
clone; run top-11 judged the same layout again with the queue SRAMs counted at the
specification's 2 mW. Run top-10 is a power and IR run alone between them.

Runs tile-13 and top-21: ``make signoff`` in one go (release 7.0)
-------------------------------------------------------------------

A fresh clone of commit 0e7b2aa with an empty ``build/`` ran ``make signoff RECORD=srr_top`` to its
end, exit status 0, in 1 h 57 min, with the locked limits beside it. The top is laid out with the
flow of trial top-21a (top closure record, section Congestion after release 6.0: the ingress's
centre line as a cut): only nets whose pins lie more than 190 um apart along the band keep to
M4-M7, where the bar was 60 um. Global route ended with 7 overflowed tracks on 7 edges (5 after
the incremental route), detailed route with 0 violations. The top's final DEF equals the one that
``make all`` built from the same commit in the working tree (MD5
83efbe9d16b40fd531f0255c01428a2a), and the tile's equals release 6.0's.

Lines from the run's output and sign-off's report::

    SIGNOFF PASS srr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    drop/VDD 1.352 % (at most 1.8), 9.46 mV at sram_clock_1 (193.914, 73.44)
    drop/VSS 1.3214 % (at most 1.8), 9.25 mV at sram_clock_0 (63.882, 73.71)
    floorplan check srr_top routed: PASS (0 failed of 7860)
    SLVT share srr_top: PASS (10.3% SLVT, limit 35%)
    scan flush srr_top: PASS (0 of 40 chains failed)
    MBIST runs srr_top: PASS
    flat timing srr_top: PASS

========== ====== ============ ===================================================
Mode       Corner Slack (ps)   Note
========== ====== ============ ===================================================
func       SS     setup +24.3  ``rast0_data[102]`` to ``g_port[0].u_port.r1_left_x[10]``
func       SS     hold +23.1   ``u_neighbour.n1_current[74]`` to
                               ``u_neighbour.n1_current[75]`` (scan input)
func       FF     hold +7.7    the same path
shift      SS     setup +2663  ``u_tap.tdo`` to ``tap_tdo``
shift      FF     hold +7.7    as func; the removal of ``rst_n`` at
                               ``u_core_reset_sync.stage2`` is +13.7
========== ====== ============ ===================================================

Flat timing of the whole hierarchy: func setup at SS +24.2 ps and hold at FF +7.7 ps overall,
hold +21.0 ps into a tile (``disp2_credit[1]``) and setup +77.9 ps out of one at SS; shift hold at
FF +7.7 ps on the same scan input.

================================ ================= =================
Figure                           top-20            top-21
================================ ================= =================
func setup at SS                 +27.2 ps          +24.3 ps
func hold at FF                  +8.8 ps           +7.7 ps
shift hold at FF                 +5.7 ps           +7.7 ps
mean clock arrival SS / FF       464.4 / 289.2 ps  466.2 / 292.5 ps
clock skew (sign-off)            37.5 ps           27.3 ps
port skew at SS, func            15.1 ps           14.3 ps
SRAMs ahead of the mean at FF    41.0 to 65.4 ps   52.5 to 67.3 ps
placed cells                     67,459            66,969
own cell area                    8,820 um2         8,813 um2
wire length                      740,445 um        735,478 um
power at peak workload           66.0 mW           66.4 mW
IR VDD / VSS                     1.30% / 1.57%     1.35% / 1.32%
SLVT share                       9.5%              10.3%
global route overflow            32 / 24 tracks    7 / 5 tracks
hold buffers (class script)      6,667             6,917
================================ ================= =================

The layer rule moved no cell on purpose; every other difference comes with the placement and tree
that the rule's new estimates gave. Clock skew is the spread of sign-off's arrivals over all 8,162
``clk`` registers at SS (449.7 to 477.0 ps); 90% of them lie within 18 ps (453.9 to 472.2 ps).
The order changed: the port registers and the neighbour unit are now the latest (unit means 469
to 470 ps) and the eastern slots the earliest (452 to 458 ps). Release 6.0's VSS hot spot beside
slot 3's SRAM clock branch is gone: in this tree slot 3's branch took one delay cell where release
6.0's took two (and slot 1's one, where it took none), and both nets' worst points are now at
other SRAM branch buffers, within 0.05 points of each other.
Setup at SS lost 2.9 ps on the same class of path (a rasterizer input into its port's first
register) and stays above the 20 ps aim. The SRAM leads at FF are those of ``make clock-tables``
on the release layout and top-21's parasitics.

``scripts/hold_classes.tcl`` on the routed top (the layout of both runs' own ``make all``):

==================== ========== ==========
Class                top-20     top-21
==================== ========== ==========
input ports          2,695      3,881
tile outputs         3,669      2,667
rasterizer ports     168        184
scan hops            109        91
other registers      17         79
neighbour unit       9          14
queue slots          0          1
total                6,667      6,917
==================== ========== ==========

The two port classes traded about 1,000 buffers: a buffer is counted in the class of the first
pin that it delays, and chains that pad both kinds of port path fall to one or the other with
the placement. Together they rose by 184.

Runs tile-12 and top-20: ``make signoff`` in one go (release 6.0)
-------------------------------------------------------------------

A fresh clone of commit d2de3a4 with an empty ``build/`` ran ``make signoff RECORD=srr_top`` to its
end, exit status 0, in 1 h 56 min, with the locked limits beside it. The top is laid out with the
flow of trial top-19f (top closure record, section Hold on the SRAM read data, and the gated trees'
rule): delay cells on the SRAM clock branches of slots 3 and 4, and the default routing rule on
the clock nets behind the clock gates. Global route ended with 32 overflowed tracks on 32 edges (24
after the incremental route), detailed route with 0 violations. The top's final DEF equals the one
that ``make all`` built from the same commit in the working tree (MD5
f0848874fffff02fd43f01600ba88f18), and the tile's equals release 5.0's.

Lines from the run's output::

    SIGNOFF PASS srr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    drop/VDD 1.2994 % (at most 1.8), 9.1 mV at sram_clock_1 (193.914, 73.44)
    drop/VSS 1.569 % (at most 1.8), 11 mV at sram_clock_3 (397.926, 73.71)
    floorplan check srr_top routed: PASS (0 failed of 7860)
    SLVT share srr_top: PASS (9.5% SLVT, limit 35%)
    scan flush srr_top: PASS (0 of 40 chains failed)
    MBIST runs srr_top: PASS
    flat timing srr_top: PASS

========== ====== ============ ===================================================
Mode       Corner Slack (ps)   Note
========== ====== ============ ===================================================
func       SS     setup +27.2  ``rast0_data[111]`` to ``g_port[0].u_port.r1_up_y[11]``
func       SS     hold +24.8   ``u_neighbour.n1_current[128]`` to
                               ``u_neighbour.n1_left[133]`` (scan input)
func       FF     hold +8.8    the same path
shift      SS     setup +2662  ``u_tap.tdo`` to ``tap_tdo``
shift      FF     hold +5.7    removal of ``presetn`` at ``u_pclk_reset_sync.stage2``
========== ====== ============ ===================================================

Flat timing of the whole hierarchy: func setup at SS +29.0 ps and hold at FF +8.8 ps overall,
hold +24.6 ps into a tile (``disp4_credit[1]``) and setup +80.0 ps out of one at SS; shift hold at
FF +5.8 ps on the same removal.

================================ ================= =================
Figure                           top-18            top-20
================================ ================= =================
func setup at SS                 +25.7 ps          +27.2 ps
func hold at FF                  +8.0 ps           +8.8 ps
shift hold at FF                 +7.0 ps           +5.7 ps
mean clock arrival SS / FF       465.0 / 289.3 ps  464.4 / 289.2 ps
clock skew (sign-off)            43.3 ps           37.5 ps
port skew at SS, func            15.4 ps           15.1 ps
SRAMs ahead of the mean at FF    41 to 89 ps       41.0 to 65.4 ps
placed cells                     68,209            67,459
own cell area                    8,862 um2         8,820 um2
wire length                      741,819 um        740,445 um
power at peak workload           65.9 mW           66.0 mW
IR VDD / VSS                     1.30% / 1.36%     1.30% / 1.57%
SLVT share                       8.2%              9.5%
global route overflow            28 / 24 tracks    32 / 24 tracks
hold buffers (class script)      7,482             6,667
================================ ================= =================

The SRAM leads at FF are those of ``make clock-tables`` on each release's layout and sign-off
parasitics (top-18's upper figure is the flow's after global route). The delay cells took the
SRAM outputs class of hold buffers from 385 to none, and the hold buffers as a whole by 815. Clock
skew is the spread of sign-off's arrivals over all 8,162 ``clk`` registers at SS (449.4 to 487.0
ps); 90% of them lie within 23 ps (455.4 to 478.4 ps). The latest 5% are mostly slot 3's registers
and the distribution stages' output registers, the earliest 5% mostly the neighbour unit's. The cost is in the drop: slot 3's two delay cells stand beside its
branch buffer at the SRAMs' upper edge, which was already the top's worst point, and the VSS drop
there rose from 1.36% to 1.57%; 0.23 points of the 1.8% remain. Binned by 3 um of height over
x = 385 to 412 um, sign-off's VSS drop in slot 3's gap is at most 4.5 mV in every row but that of
the branch buffer (y = 72 to 75 um), where it is 11.0 mV: the hot spot is the buffer's own row. The shift-mode removal of
``presetn`` is padded to 10 ps by the flow's estimate and reads 5.7 ps here (7.0 ps in top-18).
At the flow's placement seed the overflow is where it was.

``scripts/hold_classes.tcl`` on the routed top (the layout of both runs' own ``make all``):

==================== ========== ==========
Class                top-18     top-20
==================== ========== ==========
tile outputs         4,550      3,669
input ports          2,281      2,695
SRAM outputs         385        0
rasterizer ports     132        168
scan hops            107        109
other registers      19         17
neighbour unit       6          9
distribution         1          0
output ports         1          0
total                7,482      6,667
==================== ========== ==========

Runs tile-11 and top-18: ``make signoff`` in one go (release 5.0)
-------------------------------------------------------------------

A fresh clone of commit 74d3566 with an empty ``build/`` ran ``make signoff RECORD=srr_top`` to its
end, exit status 0, on 8 cores, in 1 h 56 min, with the locked limits beside it. The top is laid
out with the flow of trial top-17l (top closure record, section Congestion after release 4.0):
the far queues' D2 registers in the rows over the SRAMs, the ingress also beside the port strip,
the band's M5 straps at 10.8 um, and the reset pins padded to 10 ps of removal slack. Global
route ended with 28 overflowed tracks on 28 edges (24 after the incremental route), detailed
route with 0 violations. The top's final DEF equals the one that ``make all`` built from the same
commit in the working tree (MD5 f6ae7dddb9ff472c7ae0ccb0f916377e). The tile's layout is release
2.0's, and run tile-11's record check matched all 17 figures of tile-10.

Lines from the run's output::

    SIGNOFF PASS srr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    drop/VDD 1.3007 % (at most 1.8), 9.1 mV at sram_clock_1 (193.914, 73.44)
    drop/VSS 1.3594 % (at most 1.8), 9.52 mV at sram_clock_3 (398.25, 73.71)
    floorplan check srr_top routed: PASS (0 failed of 7860)
    SLVT share srr_top: PASS (8.2% SLVT, limit 35%)
    scan flush srr_top: PASS (0 of 40 chains failed)
    MBIST runs srr_top: PASS
    flat timing srr_top: PASS

========== ====== ============ ===================================================
Mode       Corner Slack (ps)   Note
========== ====== ============ ===================================================
func       SS     setup +25.7  ``rast3_data[108]`` to ``g_port[3].u_port.r1_up_y[11]``
func       SS     hold +24.6   ``u_neighbour.n1_up[54]`` to ``u_neighbour.n1_current[10]``
                               (scan input)
func       FF     hold +8.0    ``u_neighbour.n1_current[28]`` to
                               ``u_neighbour.n1_current[26]`` (scan input)
shift      SS     setup +2662  ``u_tap.tdo`` to ``tap_tdo``
shift      FF     hold +7.0    removal of ``presetn`` at ``u_pclk_reset_sync.stage2``
========== ====== ============ ===================================================

Flat timing of the whole hierarchy: func setup at SS +25.8 ps and hold at FF +8.0 ps overall,
hold +21.8 ps into a tile (``disp3_credit[0]``) and setup +71.2 ps out of one at SS; shift hold at
FF +7.0 ps on the same removal.

================================ ================= =================
Figure                           top-16            top-18
================================ ================= =================
func setup at SS                 +40.0 ps          +25.7 ps
func hold at FF                  +5.6 ps           +8.0 ps
shift hold at FF                 +5.6 ps           +7.0 ps
mean clock arrival SS / FF       480.9 / 300.7 ps  465.0 / 289.3 ps
clock skew (sign-off)            25.9 ps           43.3 ps
port skew at SS, func            14.7 ps           15.4 ps
placed cells                     66,959            68,209
own cell area                    8,757 um2         8,862 um2
wire length                      701,085 um        741,819 um
power at peak workload           66.2 mW           65.9 mW
IR VDD / VSS                     0.92% / 1.03%     1.30% / 1.36%
SLVT share                       8.6%              8.2%
global route overflow            29 / 25 tracks    28 / 24 tracks
hold buffers (class script)      7,331             7,482
================================ ================= =================

At the placement seed that the flow uses, the new floorplan and grid leave the overflow where it
was (28 against 29 tracks); over four seeds the first global route now ends at 24 to 34 tracks
where the release 4.0 flow gave 29 to 90, and none of it lies over the SRAMs. The cost is in
two figures and in the clock skew. The band's rails are fed every 10.8 um, and the drop rose by about a third, with
its worst point at the SRAM clock branch buffers at the SRAMs' upper edge; 0.44 points of the
1.8% remain. Setup at SS fell by 14 ps on the same class of path, an input port into its first
register, still above the 20 ps that an ECO needs. Sign-off's clock skew rose from 25.9 to 43.3
ps, while port skew in func at SS stayed within 15.4 ps (limit 44.4 ps); which register's
arrival moved was not traced.

``scripts/hold_classes.tcl`` on the routed top (the layout of both runs' own ``make all``):

==================== ========== ==========
Class                top-16     top-18
==================== ========== ==========
tile outputs         5,362      4,550
input ports          1,827      2,281
SRAM outputs         0          385
rasterizer ports     79         132
scan hops            48         107
other registers      13         19
neighbour unit       0          6
distribution         2          1
output ports         0          1
total                7,331      7,482
==================== ========== ==========

The two large classes are the port budgets' (section Hold buffers by class of the closure
record): data held from the mean clock arrival with 0 ps, and the 5% derates on the uncommon
clock paths take more than the launch's clock-to-output. The SRAM outputs class is new with the
D2 boxes' move; it was not looked into.

Runs tile-10 and top-16: ``make signoff`` in one go (release 4.0)
-------------------------------------------------------------------

A fresh clone of commit 9ff3219 with an empty ``build/`` ran ``make signoff RECORD=srr_top`` to its
end, exit status 0, on 8 cores, in 1 h 52 min: both levels from RTL to GDS, the sign-off command at
each, then the project's own checks at both levels and flat timing in both modes. The top's
floorplan is that of trial top-15c (top closure record, section Congestion after release 3.0):
24 slot rows, and the inner SRAMs of slots 3 and 4 turned to face the ingress. Global route ended
with 29 overflowed tracks on 29 edges (25 after the incremental route), detailed route with 0
violations. The top's final DEF equals the one that run top-15 judged (MD5
f920013da2af290e9b56a16333bde7f7). The tile's layout is release 2.0's, and run tile-10's record
check matched all 17 figures of tile-09.

The clone stood where sign-off finds no copy of the locked limits beside it, so its lock check at
both levels was not applicable and did not run; ``signoff lock`` in the working tree of the same
commit passed (0 of 2 locked files missing or changed).

Lines from the run's output::

    SIGNOFF PASS srr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    ir drop/VDD 0.924 % (at most 1.8), 6.47 mV at sram_clock_3 (398.52, 73.44)
    ir drop/VSS 1.0306 % (at most 1.8), 7.21 mV at sram_clock_0 (63.882, 73.71)
    clocks port_skew/func/SS/clk 0.014703 ns (at most 0.0444)
    floorplan check srr_top routed: PASS (0 failed of 7860)
    SLVT share srr_top: PASS (8.6% SLVT, limit 35%)
    scan flush srr_top: PASS (0 of 40 chains failed)
    MBIST runs srr_top: PASS
    flat timing srr_top: PASS

========== ====== ============ ===================================================
Mode       Corner Slack (ps)   Note
========== ====== ============ ===================================================
func       SS     setup +40.0  ``rast1_data[108]`` to ``g_port[1].u_port.r1_up_y[11]``
func       SS     hold +22.8   ``u_slot7.u_ram.expect_data`` to ``u_slot7.local_data``
                               (scan input)
func       FF     hold +5.6    ``rast2_data[102]`` to ``g_port[2].u_port.r1_left_x[6]``
shift      SS     setup +2655  ``u_tap.tdo`` to ``tap_tdo``
shift      FF     hold +5.6    as func
========== ====== ============ ===================================================

Flat timing of the whole hierarchy: func setup at SS +40.2 ps and hold at FF +5.8 ps overall,
hold +14.8 ps into a tile (``disp3_credit[1]``) and setup +72.6 ps out of one at SS; the same
hold figures in shift mode.

================================ ================= =================
Figure                           top-14            top-16
================================ ================= =================
func setup at SS                 +31.2 ps          +40.0 ps
func hold at FF                  +9.0 ps           +5.6 ps
shift hold at FF                 +9.0 ps           +5.6 ps
mean clock arrival SS / FF       495.9 / 301.2 ps  480.9 / 300.7 ps
clock skew (sign-off)            41.6 ps           25.9 ps
port skew at SS, func            16.8 ps           14.7 ps
placed cells                     66,963            66,959
own cell area                    8,723 um2         8,757 um2
wire length                      686,950 um        701,085 um
power at peak workload           65.9 mW           66.2 mW
IR VDD / VSS                     0.95% / 1.00%     0.92% / 1.03%
SLVT share                       9.5%              8.6%
global route overflow            89 / 84 tracks    29 / 25 tracks
================================ ================= =================

The routed top of run top-16 holds 7,331 cells that hold repair named (counted by name in the
final netlist); release 3.0's 7,409 came from the hold class script, which was not run again on
this layout. Setup margin rose by 9 ps and sign-off's clock skew fell from 41.6 to 25.9 ps with
the new floorplan; which part of the change moved the skew was not traced. Hold at FF fell to
+5.6 ps, on an input port's way into its first register.

Runs tile-09 and top-14: ``make signoff`` in one go (release 3.0)
-------------------------------------------------------------------

A fresh clone of commit 0aca067 with an empty ``build/`` ran ``make signoff RECORD=srr_top`` to its
end, exit status 0, on 8 cores, in 1 h 58 min: both levels from RTL to GDS, the sign-off command at
each, then the project's own checks at both levels and flat timing in both modes. The top's flow is
that of trial top-14i (top closure record, section Congestion after release 2.0): global route 89
overflowed tracks on 89 edges (84 after the incremental route), detailed route 0 violations. The
tile's layout is release 2.0's, and run tile-09's record check matched all 17 figures of tile-08.

Two release runs came before it and are not signed off. The first, of commit 12c28cd, had the
tile's dispatch budgets at the specification's 588 ps outside. Synthesis then grew the tile, its
outline followed the netlist to 4,005.4 um2 against the goal of 3,970 um2, and the tile failed the
goals and record checks. The second, of commit df7ceb0, froze the outline. Its tile passed sign-off
(setup +82.3 ps, hold +6.6 ps), but the run was stopped in the top's sign-off once the tile's own
floorplan check was seen to fail on that layout (routed utilization 58.67%, outside 57.5 to
58.5%). The dispatch budgets went back to release 2.0's.

Lines from the run's output::

    SIGNOFF PASS srr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    ir drop/VDD 0.94786 % (at most 1.8), 6.63 mV at sram_clock_4 (625.914, 71.28)
    ir drop/VSS 1.0046 % (at most 1.8), 7.03 mV at sram_clock_0 (63.882, 71.55)
    mutants all 93.333 % (at least 85), 28 of 30 caught
    floorplan check srr_top routed: PASS (0 failed of 7860)
    SLVT share srr_top: PASS (9.5% SLVT, limit 35%)
    scan flush srr_top: PASS (0 of 40 chains failed)
    MBIST runs srr_top: PASS
    flat timing srr_top: PASS

========== ====== ============ ===================================================
Mode       Corner Slack (ps)   Note
========== ====== ============ ===================================================
func       SS     setup +31.2  ``rast2_data[120]`` to ``g_port[2].u_port.r1_up_y[9]``
func       SS     hold +24.6
func       FF     hold +9.0    ``u_neighbour.n1_current[60]`` to ``n1_left[73]``, a
                               scan hop
shift      SS     setup +2685  ``u_tap.tdo`` to ``tap_tdo``
shift      FF     hold +9.0    as func; removal +11.6 (``presetn``)
========== ====== ============ ===================================================

Flat timing of the whole hierarchy: func setup at SS +30.7 ps, hold at FF +9.0 ps overall, +17.6
ps into a tile (``disp5_credit[0]``) and +23.2 ps out of one; the same hold figures in shift mode.

================================ ================ ================
Figure                           top-13            top-14
================================ ================ ================
func setup at SS                 +37.2 ps          +31.2 ps
func hold at FF                  +7.1 ps           +9.0 ps
shift hold at FF                 +5.7 ps           +9.0 ps
mean clock arrival SS / FF       480.3 / 296.0 ps  495.9 / 301.2 ps
clock skew (sign-off)            31.2 ps           41.6 ps
port skew at SS, func            9.5 ps            16.8 ps
hold buffers (routed)            7,705             7,409
placed cells                     66,950            66,963
own cell area                    8,722 um2         8,723 um2
wire length                      673,017 um        686,950 um
power at peak workload           65.6 mW          65.9 mW
IR VDD / VSS                     0.99% / 1.00%     0.95% / 1.00%
SLVT share                       9.3%              9.5%
global route overflow            226 / 185 tracks  89 / 84 tracks
================================ ================ ================

Setup margin fell by 6 ps and sign-off's clock skew rose by 10 ps with the new placement; the
cause of either was not traced.

Runs tile-08 and top-13: ``make signoff`` in one go (release 2.0)
-------------------------------------------------------------------

A fresh clone of commit dcb3c72 with an empty ``build/`` ran ``make signoff RECORD=srr_top`` to its
end, exit status 0, on 8 cores, in 1 h 51 min: both levels from RTL to GDS, the sign-off command at
each, then the project's own checks at both levels and flat timing in both modes. The top's layout
is that of trial top-13k (top closure record, section Congestion after release 1.0), rebuilt the
same: global route 226 overflowed tracks on 222 edges (185 after the incremental route), detailed
route 0 violations. Its final DEF equals the one that sign-off's slack check judged alone in that
trial.

Lines from the run's output::

    SIGNOFF PASS srr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  slack        45 of 45 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
        drop/VDD  0.99257 % (at most 1.8), 6.95 mV at sram_clock_4 (625.914, 71.28)
        drop/VSS  1.0041 % (at most 1.8), 7.03 mV at sram_clock_0 (63.882, 71.55)
    mutants all 93.333 % (at least 85), 28 of 30 caught
    floorplan check srr_top routed: PASS (0 failed of 7860)
    SLVT share srr_top: PASS (9.3% SLVT, limit 35%)
    scan flush srr_top: PASS (0 of 40 chains failed)
    reset state srr_top: PASS (0 unknown samples)
    MBIST runs srr_top: PASS
    flat timing srr_top: PASS

The tile's layout did not change: setup +137.9 ps, hold +10.1 ps, IR 0.159%, die 3,967.8 um2.
With the tests added after release 1.0 its mutant check caught 29 of 30 (control 20 of 20); the
survivor, 0, is proved equivalent at the ports since (bench findings record). The top's survivors
are 4 and 16, both proved since.

========== ====== ============ ===================================================
Mode       Corner Slack (ps)   Note
========== ====== ============ ===================================================
func       SS     setup +37.2  ``u_neighbour.n1_up[5]`` to ``g_port[0].u_port.disc_q``
func       SS     hold +25.5
func       FF     hold +7.1    ``g_port[1].u_port.r1_data[68]`` to ``r1_data[73]``, a
                               scan hop
shift      SS     setup +2749
shift      FF     hold +5.7    ``rst_n`` to the core reset synchronizer's first
                               stage (removal)
========== ====== ============ ===================================================

Flat timing of the whole hierarchy in this run: func setup at SS +31.8 ps (its reference register
for the port budgets is another one than sign-off's, flat timing record), func hold at FF +7.1 ps
overall, +13.3 ps into a tile (``disp1_credit[1]``) and +26.8 ps out of one; shift hold at FF
+5.2 ps (``rst_n``, removal).

Against release 1.0:

================================ ================ ================
Figure                           top-12            top-13
================================ ================ ================
func setup at SS                 +18.7 ps          +37.2 ps
func hold at FF                  +7.7 ps           +7.1 ps
shift hold at FF                 +7.7 ps           +5.7 ps
mean clock arrival SS / FF       481.6 / 300.7 ps  480.3 / 296.0 ps
clock skew (sign-off)            57.6 ps           31.2 ps
port skew at SS (sign-off)       not recorded      9.5 ps (func), 15.9 ps (shift)
hold buffers (routed netlist)    5,701             7,705
placed cells                     68,553            66,950
own cell area                    9,006 um2         8,722 um2
wire length                      869,486 um        673,017 um
power at peak workload           66.3 mW           65.6 mW
IR VDD / VSS                     0.91% / 1.00%     0.99% / 1.00%
SLVT share                       11.4%             9.3%
global route overflow            499 tracks        226 tracks
================================ ================ ================

Runs tile-07 and top-12: ``make signoff`` in one go (release 1.0)
------------------------------------------------------------------

A fresh clone of commit c0d6661 with an empty ``build/`` ran ``make signoff RECORD=srr_top`` to its
end, exit status 0, on 8 cores: both levels from RTL to GDS, the sign-off command at each, then the
project's own checks at both levels and flat timing. The top's layout is that of trial top-12i
(runs/top_closure.rst), rebuilt the same: global route 499 overflowed tracks on 484 edges, detailed
route 0 violations.

Lines from the run's output::

    SIGNOFF PASS srr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  slack        45 of 45 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
        drop/VDD  0.90514 % (at most 1.8), 6.34 mV at sram_clock_4 (625.914, 71.82)
        drop/VSS  1.0033 % (at most 1.8), 7.02 mV at sram_clock_0 (63.882, 71.55)
    floorplan check srr_top routed: PASS (0 failed of 7860)
    SLVT share srr_top: PASS (11.4% SLVT, limit 35%)
    scan flush srr_top: PASS (0 of 40 chains failed)
    reset state srr_top: PASS (0 unknown samples)
    MBIST runs srr_top: PASS
    flat timing srr_top: PASS

The tile's figures equal tile-06's (its layout did not change): setup +137.9 ps, hold +10.1 ps,
IR 0.159%, die 3,967.8 um2 against the new goal of 3,970 um2.

========== ====== ============ ===================================================
Mode       Corner Slack (ps)   Note
========== ====== ============ ===================================================
func       SS     setup +18.7  worst of the top (sign-off report figure)
func       SS     hold +25.2
func       FF     hold +7.7    u_slot3.tile_test_enable[2] to [1], a scan hop
shift      SS     setup +2617
shift      FF     hold +7.7
========== ====== ============ ===================================================

Top: 66.3 mW at peak workload (clock network 3.69 mW), mean register clock arrival 481.6 ps at SS
and 300.7 ps at FF, clock skew 57.6 ps (sign-off's figure), 68,553 placed cells, 9,006 um2 of own
cells (47.2% of the core with the blocks), coverage 98.3% lines and 98.0% branches, mutants 28 of
30 and 18 of 20.

Against run top-11 (the layout of top-08):

================================ ================ ================
Figure                           top-11            top-12
================================ ================ ================
func setup at SS                 +3.3 ps           +18.7 ps
func hold at FF                  +5.9 ps           +7.7 ps
mean clock arrival SS / FF       603.7 / 353.6 ps  481.6 / 300.7 ps
clock skew (sign-off)            73.5 ps           57.6 ps
register spread after global     676 .. 813 ps SS  548 .. 590 ps SS
route (flow)                     334 .. 446 ps FF  304 .. 334 ps FF
hold buffers (routed netlist)    16,201            5,701
placed cells                     77,854            68,553
power at peak workload           67.2 mW           66.3 mW
IR VDD / VSS                     0.89% / 1.08%     0.91% / 1.00%
global route overflow            8,077 tracks      499 tracks
================================ ================ ================

The flat timing that this run's ``make signoff`` ran was the func-mode check of commit c0d6661.
The check as extended since (shift mode, the whole hierarchy's worst paths; runs/flat_timing.rst)
was run on this run's netlists and parasitics afterwards: the tile boundary holds in every mode and
corner, but the whole hierarchy's hold at FF reads -2.1 ps in both modes, on ``rast1_data[59]`` to
``g_port[1].u_port.r1_data[59]``, an input port into its first register. Its port budget counts
there from a register nearest the mean arrival taken over the tiles' registers too; sign-off,
which counts over the top's own registers, reads at least +7.7 ps of hold on every path. The
check now leaves the tiles' registers out of that mean and reads +7.7 ps as well
(runs/flat_timing.rst).

Run top-09: ``make signoff`` from a clean checkout
---------------------------------------------------

A fresh clone of commit c5413f8 with an empty ``build/`` ran ``make all`` at both levels and
``make power-sources``; every stage's DEF equalled the working tree's, at both levels. The clone
then took commit 2ad0ffc, which removed the electrical row from ``signoff/pending`` and changed no
other file, and ran ``make signoff RECORD=srr_top`` (8 cores). The tile's whole run (tile-06)
ended in SIGNOFF PASS, with its record check passing against the figures of run tile-05. The
top's whole run passed every check but ir:

.. code-block:: text

   PASS  size         2 of 2 items passed, 55 s
   PASS  design       14 of 14 items passed, 55 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 422 s
   PASS  bench        17 of 17 items passed, 938 s
   PASS  rtl          6 of 6 items passed, 938 s
   PASS  coverage     3 of 3 items passed, 1325 s
   PASS  placement    4 of 4 items passed, 1348 s
   PASS  gatesim      24 of 24 items passed, 1377 s
   PASS  lvs          7 of 7 items passed, 1435 s
   PASS  mutants      2 of 2 items passed, 2195 s
   PASS  drc          3 of 3 items passed, 2278 s
   PASS  grid         7 of 7 items passed, 2292 s
   PASS  crossings    11 of 11 items passed, 2608 s
   PASS  macros       11 of 11 items passed, 2962 s
   PASS  power        5 of 5 items passed, 3128 s
   PASS  electrical   13 of 13 items passed, 3385 s
   PASS  parasitics   3 of 3 items passed, 3385 s
   PASS  slack        45 of 45 items passed, 3386 s
   PASS  corners      11 of 11 items passed, 3386 s
   PASS  exceptions   3 of 3 items passed, 5949 s
   PASS  clocks       22 of 22 items passed, 5950 s
   PASS  constrained  19 of 19 items passed, 5950 s
   PASS  sdc          22 of 22 items passed, 5952 s
   FAIL  ir           0 of 2 items passed, 6388 s
           fail drop/VDD: 1.8389 % (at most 1.8), 12.9 mV at u_slot5.u_ram.u_lo (698.62, 56.352)
           fail drop/VSS: 2.1747 % (at most 1.8), 15.2 mV at u_slot3.u_ram.u_hi (468.958, 55.968)

The run was stopped after ir, in its routing check, to start run top-11 in time; routing, levels,
goals and record had not ended, so it has no verdict and wrote no record. An earlier run on the
same layout with only the layout and timing checks (build/signoff/top_precheck, not a sign-off)
had passed routing (6 of 6 items, router violations 0) and levels, and read the same ir figures.

Timing (identical in both runs on this layout): func setup +3.3 ps at SS on
``rast0_data[2]`` to ``g_port[0].u_port.r1_data[2]``, hold +5.9 ps at FF; shift setup +2.65 ns,
hold +5.9 ps. Clocks: arrival 604 ps at SS, skew at the port registers 23 ps, slew 36.1 ps.
Placement: die 1037.772 x 96.012 um, core 1035.180 x 93.150 um, 77,854 placed cells, 9,907 um2
of the top's own cells and 36,237 um2 of SRAMs, 48.1% of the core. Routing: 853,700 um of wire,
819,094 vias, no router violation.

The IR miss and its cause
~~~~~~~~~~~~~~~~~~~~~~~~~

The worst drops lie on the queue SRAMs. The power check counted 166.3 mW in all, 151.7 mW of it
in macros: the tiles 8 x 2.575 mW and each SRAM 8.2 mW. The platform's SRAM Liberty holds
placeholder energies, 1.345 pJ on each edge of both clock pins (about 6.1 mW at 888 ps), and
128.9 uW of leakage, and sign-off adds the specification's 2 mW (power.macro_mw) to them.

An IR-only run with ten feed points along each M9 strap under a pad, in place of three
(build/signoff/top_irtest; the change to the feed points was not kept), read VDD 1.73% and VSS
1.94%: the feed model moves the figure, but the SRAMs' counted power is the main cause.

Run top-10: SRAMs at the specification's 2 mW
---------------------------------------------

Sign-off now reads the SRAM through a copy of the platform's Liberty without its internal power
and leakage (``scripts/sram_power_view.py``, written by ``make power-sources``), so each SRAM
counts the 2 mW of power.macro_mw alone; its timing tables are the platform's. A power, IR and
macros run on the same layout, on commit 792c819 (build/signoff/top_ir2), read 67.2 mW, and:

.. code-block:: text

   PASS  power        5 of 5 items passed, 912 s
   PASS  macros       11 of 11 items passed, 916 s
   PASS  ir           2 of 2 items passed, 1345 s
   drop/VDD   pass  0.88743 % (at most 1.8), 6.21 mV at sram_clock_2 (324.162, 71.28)
   drop/VSS   pass  1.0816 % (at most 1.8), 7.57 mV at sram_clock_3 (453.978, 71.55)

The worst points moved from the SRAMs to the SRAM clock branch buffers over slots 2 and 3.

Run top-11
----------

Run top-11 is the whole run of the top on commit daf61c3, in the same clone as run top-09, after
``make power-sources`` wrote the SRAM's power view (no stage ran again). It reads the layout of
run top-08, and its timing, layout and deck figures equal run top-09's. It wrote the top's
figures to ``runs/signoff.csv`` (``--record``).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  structure    7 of 7 items passed, 65 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 454 s
   PASS  rtl          6 of 6 items passed, 500 s
   PASS  placement    4 of 4 items passed, 521 s
   PASS  bench        17 of 17 items passed, 999 s
   PASS  coverage     3 of 3 items passed, 1242 s
   PASS  crossings    11 of 11 items passed, 1261 s
   PASS  gatesim      24 of 24 items passed, 1292 s
   PASS  grid         7 of 7 items passed, 1540 s
   PASS  mutants      2 of 2 items passed, 1576 s
   PASS  lvs          7 of 7 items passed, 2300 s
   PASS  drc          3 of 3 items passed, 2404 s
   PASS  parasitics   3 of 3 items passed, 3221 s
   PASS  electrical   13 of 13 items passed, 3221 s
   PASS  slack        45 of 45 items passed, 3222 s
   PASS  corners      11 of 11 items passed, 3222 s
   PASS  power        5 of 5 items passed, 3387 s
   PASS  macros       11 of 11 items passed, 4401 s
   PASS  ir           2 of 2 items passed, 4794 s
   PASS  clocks       22 of 22 items passed, 5884 s
   PASS  constrained  19 of 19 items passed, 5884 s
   PASS  exceptions   3 of 3 items passed, 5885 s
   PASS  sdc          22 of 22 items passed, 5886 s
   PASS  routing      6 of 6 items passed, 6078 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_fragments_per_cycle=64 synth_cells=38903 die_area_um2=99639 core_area_um2=96427 cell_area_um2=9907.5 wire_length_um=8.537e+05 power_mw=67.244 period_ns=0.888 setup_slack_ns=0.003322 hold_slack_ns=0.005938 timed_endpoints=42564 exceptions=28 excepted_endpoints=681 max_delays_ns=10.888
   SIGNOFF PASS srr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks on the routed levels (layout of runs top-08 and tile-05)
-------------------------------------------------------------------

``make checks CHECK_STAGE=routed`` at both levels, and the flat timing check on the netlists and
sign-off parasitics of runs top-09 and tile-06 (func mode; ``make check-flat-timing
SIGNOFF_OUT=...`` with copies of those runs' ``layout/final.v`` and ``parasitics/``, since run
top-11 empties its folder):

.. code-block:: text

   floorplan check srr_tile routed: PASS (0 failed of 855)
   SLVT share srr_tile: PASS (0.2% SLVT, limit 35%)
   scan flush srr_tile: PASS (0 of 4 chains failed)
   reset state srr_tile: PASS (0 unknown samples)
   floorplan check srr_top routed: PASS (0 failed of 7860)
   SLVT share srr_top: PASS (11.4% SLVT, limit 35%)
   scan flush srr_top: PASS (0 of 40 chains failed)
   reset state srr_top: PASS (0 unknown samples)
   flat timing at the slow corner: 8 tiles, final.v, final.v
   setup into the tiles: worst slack 159.0 ps, scan_in[20] -> u_tile3/in_data_q[5]$_SDFF_PP0_/SI, 0 of 1000 endpoints negative
   hold into the tiles: worst slack 48.7 ps, scan_in[29] -> u_tile5/in_data_q[45]$_SDFF_PP0_/SI, 0 of 1000 endpoints negative
   setup out of the tiles: worst slack 83.8 ps, u_tile4/in_data_q[40]$_SDFF_PP0_/QN -> scan_out[24], 0 of 1000 endpoints negative
   hold out of the tiles: worst slack 83.6 ps, u_tile5/u_dispatch.quad1[46]$_SDFF_PP0_/QN -> disp5_quad[174], 0 of 1000 endpoints negative
   flat timing slow: PASS (0 failed of 4)
   flat timing at the fast corner: 8 tiles, final.v, final.v
   setup into the tiles: worst slack 334.6 ps, disp6_credit[0] -> u_tile6/u_dispatch.credit_return[0]$_SDFF_PP0_/D, 0 of 1000 endpoints negative
   hold into the tiles: worst slack 6.9 ps, scan_in[17] -> u_tile2/in_data_q[45]$_SDFF_PP0_/SI, 0 of 1000 endpoints negative
   setup out of the tiles: worst slack 261.4 ps, u_tile2/u_dispatch.quad0[8]$_SDFF_PP0_/QN -> disp2_quad[8], 0 of 1000 endpoints negative
   hold out of the tiles: worst slack 30.9 ps, u_tile3/u_dispatch.quad0[50]$_SDFF_PP0_/QN -> disp3_quad[50], 0 of 1000 endpoints negative
   flat timing fast: PASS (0 failed of 4)
   flat timing srr_top: PASS

The worst hold across the boundary is +6.9 ps into a tile's scan input at FF. The flat check in
shift mode, the worst paths of the whole flat hierarchy and a miss of 1.3 ps in shift at FF are in
the record of the flat timing runs, and MBIST through the TAP on the routed netlist is in the MBIST
record.

Run top-07: the first whole run
-------------------------------

Run top-07 is the whole sign-off run of the top on commit 16bd765 with the tile's views and GDS
of run tile-05. The layout is run top-06's.

Timing passes in both modes at every corner, on extracted parasitics, although the flow's own
extraction of the same layout read -56.7 ps on the D1 registers of queue 4. Worst paths from the
sign-off reports:

========== ====== ============ =================================================================
Mode       Corner Slack (ps)   Path
========== ====== ============ =================================================================
func       SS     setup +3.3   rast0_data[2] to g_port[0].u_port.r1_data[2]
func       SS     hold +16.8   port 0's skid FIFO entry to port 1's (scan hop)
func       TT     setup +160.2 rast0_data[2] to g_port[0].u_port.r1_data[2]
func       FF     hold +5.9    d1_data of queue 6 to d1_data of queue 7 (scan hop)
shift      SS     setup +2654  u_tap.tdo to tap_tdo
shift      FF     hold +5.9    as func
========== ====== ============ =================================================================

Lines from the report
---------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 105 s
   N/A   antenna      the kit has no antenna rules
   PASS  rtl          6 of 6 items passed, 454 s
   PASS  bench        17 of 17 items passed, 912 s
   PASS  coverage     3 of 3 items passed, 917 s
   FAIL  crossings    1 of 2 items passed, 975 s
           fail unlisted/func: 218 crossings with no [[crossing]] entry: presetn (asynchronous) to u_config_core.u_pclk_reset_sync.stage1 (clk), presetn (asynchron
   PASS  gatesim      24 of 24 items passed, 995 s
   PASS  lvs          7 of 7 items passed, 1056 s
   PASS  placement    4 of 4 items passed, 1280 s
   PASS  drc          3 of 3 items passed, 1364 s
   PASS  mutants      2 of 2 items passed, 1374 s
   PASS  grid         7 of 7 items passed, 1485 s
   FAIL  electrical   7 of 13 items passed, 2533 s
           fail slew/func/SS: 8 pins over; worst rebuffer22810/A 0.4423 ns (at most 0.32), rebuffer11086/A 0.3905 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 2535 s
   PASS  slack        45 of 45 items passed, 2536 s
   PASS  corners      11 of 11 items passed, 2536 s

Misses and causes
-----------------

Electrical: eight pins exceed the 320 ps slew limit at SS, the worst 442 ps at rebuffer22810/A.
They are rebuffers that setup repair at global route put on long band wires; design repair was
dropped at global route because it buffered 6,826 long wires and cost 740 ps of setup (run
top-05). A slew repair of these few nets as an ECO on the routed database is the next step.

Crossings: the run found 218 crossings with no entry. The entries were added after the run: the
configuration and MBIST handshake levels as synchronizers, the transfer word and the fail levels
as qualified data, the three reset pins into their synchronizers, and the ready and pready gates
that the reset synchronizers assert at once (R5) as "other", which sign-off prints as not
verified. A crossings-only run with the entries (build/signoff/top_crossings) then passed.

Flat timing across the tile boundary
------------------------------------

The project's own check read the top's and the tiles' final netlists and the sign-off
parasitics of both levels (func mode):

.. code-block:: text

   setup into the tiles: worst slack 159.8 ps, scan_in[20] -> u_tile3/in_data_q[5]$_SDFF_PP0_/SI, 0 of 1000 endpoints negative
   hold into the tiles: worst slack 49.5 ps, scan_in[29] -> u_tile5/in_data_q[45]$_SDFF_PP0_/SI, 0 of 1000 endpoints negative
   setup out of the tiles: worst slack 67.8 ps, u_tile2/u_dispatch.quad0[108]$_SDFF_PP0_/QN -> disp2_quad[108], 0 of 1000 endpoints negative
   hold out of the tiles: worst slack 83.6 ps, u_tile3/u_dispatch.quad0[26]$_SDFF_PP0_/QN -> disp3_quad[26], 0 of 1000 endpoints negative
   flat timing slow: PASS (0 failed of 4)
   setup into the tiles: worst slack 336.0 ps, disp6_credit[0] -> u_tile6/u_dispatch.credit_return[0]$_SDFF_PP0_/D, 0 of 1000 endpoints negative
   hold into the tiles: worst slack 8.3 ps, scan_in[17] -> u_tile2/in_data_q[45]$_SDFF_PP0_/SI, 0 of 1000 endpoints negative
   setup out of the tiles: worst slack 262.8 ps, u_tile2/u_dispatch.quad0[8]$_SDFF_PP0_/QN -> disp2_quad[8], 0 of 1000 endpoints negative
   hold out of the tiles: worst slack 32.3 ps, u_tile3/u_dispatch.quad0[50]$_SDFF_PP0_/QN -> disp3_quad[50], 0 of 1000 endpoints negative
   flat timing fast: PASS (0 failed of 4)
   flat timing srr_top: PASS

Not finished in this run when the record was written: clocks, routing, power, ir, macros, sdc,
constrained, exceptions, levels, goals and record. The timing audit of func mode at SS had run
for over 15 minutes on one thread.
