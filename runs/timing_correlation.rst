Timing correlation of the flow with sign-off
============================================

The flow's timer was set against sign-off on the routed top that run top-11 signed off: the final
layout of the layouts of commit c5413f8 (DEF MD5 0555dbaf33f3b2dac6d23ded1acdfe08, the SHA-256
that sign-off records for its input). Each corner was timed in a router session of its own with
the func constraints, the built tree, the constraints' 5% derates and 27 ps and 8 ps of
uncertainty, once on the flow's own extraction in the order of the routed stages (constraints,
then extraction) and once on sign-off's parasitics of the same corner, read before the
constraints as sign-off reads them. Each endpoint's slack was compared with sign-off's own slack
from run top-11's timing facts of func SS (setup) and func FF (hold), which list every endpoint.

``make -f Makefile -f scripts/correlate_timing.mk timing-correlation LEVEL=srr_top`` runs the four
sessions (``scripts/correlate_timing.tcl``) and the comparison (``scripts/correlate_timing.py``),
and ``SIGNOFF_OUT`` names the sign-off folder. The tables below come from its output on the layout
of run top-11. Differences are the flow's slack minus sign-off's, in ps, over sign-off's 100
worst endpoints.

Results
-------

========================================== ========== ================ ============== ==========
Timing of the top-11 layout                Worst (ps) Mean, deviation  Range          All ends
                                                      (worst 100)      (worst 100)    (mean)
========================================== ========== ================ ============== ==========
sign-off, SS setup                         +3.3
flow extraction, SS setup                  +8.6       -3.8, 9.5        -18.5 to +12.8 -10.3
sign-off's parasitics, SS setup            +3.9       -0.5, 1.6        -6.8 to +0.6   -6.5
sign-off, FF hold                          +5.9
flow extraction, FF hold                   +5.5       +0.3, 0.6        -2.5 to +2.1   -2.5
sign-off's parasitics, FF hold             +5.9       +0.0, 0.0        -0.1 to +0.1   -4.1
flow extraction, SS hold                   +15.1      +0.2, 1.1        -2.9 to +4.0
flow extraction, FF setup                  +237.7     +7.9, 1.5        +2.9 to +10.5
========================================== ========== ================ ============== ==========

The 10 worst setup endpoints at SS (sign-off +3.3 ps at ``rast0_data[2]`` into port 0's first
register), with sign-off's slack, the flow's extraction and sign-off's parasitics in the flow's
timer:

====================================================== ======== ======== ======== ======== ========
Endpoint                                               Sign-off Flow     Diff     SPEF     Diff
====================================================== ======== ======== ======== ======== ========
g_port[0].u_port.r1_data[2]$_DFF_P_/D                       3.3     12.2     +8.9      3.9     +0.6
slot_test_read[0]$_DFF_P_/D                                 6.4     12.0     +5.6      6.5     +0.1
slot_test_address[0][4]$_DFF_P_/D                           8.1     15.0     +6.8      8.0     -0.2
u_arbiter.credit_return_q[7]$_DFF_P_/D                     10.1     11.6     +1.4     10.3     +0.1
slot_test_address[1][4]$_DFF_P_/D                          15.1     20.5     +5.4     15.0     -0.1
slot_test_address[0][2]$_DFF_P_/D                          16.4     16.3     -0.1     15.8     -0.6
slot_test_write[1]$_DFF_P_/D                               17.1     26.6     +9.5     17.3     +0.2
slot_test_address[1][2]$_DFF_P_/D                          17.4     18.9     +1.5     16.9     -0.5
g_distribution[0].u_distribution.d1_data[68]$_DFF_P_/D     19.5     14.6     -4.8     18.9     -0.5
u_mbist.idle_q$_DFF_P_/D                                   19.7     13.6     -6.1     19.6     -0.1
====================================================== ======== ======== ======== ======== ========

The 10 worst hold endpoints at FF (sign-off +5.9 ps, scan hops):

======================================================== ======== ======== ======== ======== ========
Endpoint                                                 Sign-off Flow     Diff     SPEF     Diff
======================================================== ======== ======== ======== ======== ========
g_distribution[7].u_distribution.d1_data[39]$_DFF_P_/SI       5.9      6.9     +1.0      5.9     +0.0
u_neighbour.n1_up[144]$_DFF_P_/SI                             6.4      5.5     -0.8      6.4     +0.0
g_port[2].u_port.r1_data[104]$_DFF_P_/SI                      6.8      6.9     +0.0      6.8     +0.0
u_neighbour.n1_current[143]$_DFF_P_/SI                        7.0      7.6     +0.6      7.0     +0.0
g_distribution[4].u_distribution.out_data[46]$_DFF_P_/SI      7.1      9.1     +2.1      7.1     +0.1
g_distribution[4].u_distribution.out_data[26]$_DFF_P_/SI      7.2      7.5     +0.2      7.3     +0.1
g_port[1].u_port.g_entry[1].payload[16]$_DFF_P_/SI            7.4      7.2     -0.1      7.4     +0.0
g_port[2].u_port.r1_up_y[10]$_DFF_P_/SI                       7.4      7.6     +0.1      7.4     +0.0
u_neighbour.entry[355]$_DFF_P_/SI                             7.4      5.7     -1.7      7.4     +0.0
u_apb.registers[26]$_DFFE_PP_/D                               7.5      8.4     +0.9      7.4     -0.1
======================================================== ======== ======== ======== ======== ========

Where the difference comes from
-------------------------------

Derates and uncertainty are the same in both timers, since both read the same constraints. On
sign-off's parasitics the flow's timer puts every core register's clock arrival within 0.2 ps of
sign-off's own latencies at SS (mean +0.06 ps over 8,162 registers) and within 0.13 ps at FF.
Extraction corners do not differ either: the rules file holds one model, and sign-off's SS, TT
and FF parasitics are one and the same file.

The difference is the extraction. The router's extraction and OpenROAD's, which sign-off runs,
read the same rules file and give different networks. Over the nets above 0.5 fF the router's
capacitance is 6.2% higher (median net +8.8%) and its resistance 1.4% lower, but on long wires
it spreads the capacitance along more nodes (85 against 35 on ``clock_trunk_0to7_out``), so the
wire delay to the far load is lower: 18.0 against 22.8 ps to ``clock_trunk_4to7_repeater1/A`` at
SS. Clock arrivals therefore come 7.4 ps early on average at SS (3.1 to 12.5 ps by register) and
6.9 ps at FF, while short data nets are slower. Over the 70 of sign-off's 100 worst setup paths
that run from register to register, the router's extraction moves the capture clock by -6.6 ps,
the launch clock by -8.4 ps and the data path by +9.2 ps on average (-4.1 to +17.5 ps).

The order of reading matters for the ports. The port budgets are set against the register that
is nearest the mean clock arrival when the constraints are read. The routed stages read them
before extraction, so the reference became ``g_distribution[1].u_distribution.d1_data[114]``,
whose extracted clock arrives about 12.5 ps before that of ``u_slot7.tile_data[120]``, sign-off's
reference. Every path from a rasterizer input gains 10 to 12 ps for that, which is most of the
+8.9 ps on sign-off's worst endpoint.

What stays on sign-off's parasitics is the timers' own. Paths through the complex AND-OR cells
read slower in the flow's timer: on the path to ``g_port[1].u_port.disc_q`` each AO331x1 is 3.0
to 3.7 ps slower than in an OpenROAD session on the same parasitics, which makes the -6.8 ps of
that endpoint. At the ports with a reference register the flow's timer takes the reference
clock's early arrival with pessimism removal and sign-off its late one, so output setup reads
15 to 78 ps worse (the dispatch ports) and output hold up to 45 ps worse (``scan_out``). Hold
through complex cells reads up to 17 ps worse (the D1 inputs of queue 6). All of these are on
the flow's pessimistic side and, but for ``disc_q``, off sign-off's worst 100.

The routed top before the eco stage
-----------------------------------

The -56.7 ps of run top-06 came from the flow's extraction of the detailed-routed database
before the eco stage (``10_route.odb``, which the rebuild for run top-08 made again the same),
not from the layout that sign-off judged, which is the eco stage's. On that database the flow's
timer reads -56.7 ps at ``g_distribution[4].u_distribution.d1_data[75]`` on its own extraction
and -41.9 ps there on OpenROAD's extraction with sign-off's commands, so the miss was real and
the router's extraction made it 15 ps worse. The eco stage's repair mended it.

Most of the 100 ps by which the capture clock of queue 4's D1 registers moved is the estimate's. The
global-route estimate of the route stage (the platform's layer values, with ``set_wire_rc -clock``
on M5) puts those clocks late, against the extracted ones of the same routed database (``10_route``)
and against sign-off's on the top-11 layout:

======== ==================== ================== =============== ===============
Layout   Parasitics           All core registers Queue 4's D1    Against
======== ==================== ================== =============== ===============
10_route route stage estimate +55.7 (sd 10.7)    +83.7 (sd 13.1) OpenROAD's
                                                                 extraction, SS,
                                                                 early arrival
10_route estimate, rules      -11.1 (sd 3.7)     -14.3 (sd 1.6)
10_route router's extraction  -6.8 (sd 1.8)      -6.6 (sd 0.8)
top-11   route stage estimate +59.9 (sd 9.6)     +90.4 (sd 15.0) sign-off's
                                                                 latencies, SS
top-11   estimate, rules      -13.7 (sd 3.9)     -17.8 (sd 2.0)
top-11   router's extraction  -7.4 (sd 1.6)      -7.1 (sd 0.9)
======== ==================== ================== =============== ===============

The route stage estimate uses the platform's layer values with ``set_wire_rc -clock`` on M5, as
the route stage does, and the rules estimate has the rules file in force instead. Figures are in
ps.

Setup repair at global route thus saw the D1 registers' clocks some 30 ps later than the other
registers', so paths into them kept some 30 ps of slack that the routed layout does not have. Once
``set_wire_rc`` has given values, the router's estimates keep to them until the rules file is named
again, so the route stage estimates without the rules that the eco stage extracts with. On the
top-11 layout the route stage's estimate also reads a hold miss of -8.6 ps at FF where sign-off
reads +5.9 ps; with the rules it reads +2.7 ps. Over sign-off's 100 worst setup endpoints the
estimate differs by -10.3 ps (deviation 21.8, range -77.8 to +54.2) with the route stage's settings
and by +8.8 ps (deviation 17.2, -24.8 to +59.1) with the rules.

Settings tried
--------------

No option of the router's extraction brings it to sign-off's. On the top-11 layout at SS, each
with the parasitics before the constraints unless noted (worst 100, mean and deviation):

=============================== ============== ============ ==================================
Extraction                      Worst 100 (ps) Clock (ps)   Note
=============================== ============== ============ ==================================
router, constraints first       -3.8, 9.5      626.5        as the routed stages run it
router                          -7.5, 6.0      626.5        also with ``-max_res 50``,
                                                            ``-coupling_threshold 0.1``,
                                                            ``-cc_model 10 -context_depth 5``
                                                            or sign-off's process corner
router, ``-cc_model 1``         +4.6, 11.7     606.3
router, ``-context_depth 1``    +2.7, 7.2      618.4
router, ``-lef_res``            -10.9, 7.1     626.7
router, older engines           -9.1, 6.0      624.9        each of its earlier versions
OpenROAD's, constraints first   +3.9, 7.9      634.0
OpenROAD's                      -0.5, 1.6      634.0
OpenROAD's, both corners        +0.1, 2.2                   slow and fast in one session, as
                                                            the routed stages time
sign-off                                       634.0
=============================== ============== ============ ==================================

The clock column is the mean late arrival over every register clock pin at SS.

OpenROAD's extraction of the copied DEF, with the platform's via resistances and the commands
that sign-off runs (one process corner of model 0 and the platform's rules file), gives a file
equal to sign-off's SS parasitics line for line after the header, in one minute.

Proposed settings
-----------------

These change files of the flow and are not applied here. Their residuals are measured on the
existing layouts only; no layout was rebuilt with them, so their effect on the repairs is not
known.

=================== ================= ===============================================
Change              Stage             Residual
=================== ================= ===============================================
OpenROAD's          patch, final      worst 100 at SS setup -0.5 ps (deviation 1.6,
extraction                            range -6.8 to +0.6), FF hold +0.0 (0.0); +0.1
                                      (2.2) with both corners in one session
constraints after   eco, patch        worst 100 at SS setup -7.5 ps (deviation 6.0,
extraction                            range -18.5 to +11.2), from -3.8 (9.5)
rules for estimates route             clock arrival -13.7 ps (sd 3.9) against
                                      sign-off's, from +59.9 (9.6); queue 4's D1
                                      -17.8, from +90.4
eco setup margin    eco               13 ps in place of 8 covers the router's optimism
                                      of up to +12.8 ps on sign-off's worst 100
=================== ================= ===============================================

OpenROAD's extraction is a step of the open tool after the patch stage, on the stage's DEF, with
the platform's via resistances, one process corner of model 0 and the platform's rules file; its
file is read with ``read_spef`` for both corners before the constraints. The rules for estimates
name the rules file in the route stage after the platform's values, in place of
``set_wire_rc -clock`` on M5.

The settings on a rebuilt layout
--------------------------------

Three of the proposed settings were then built into the top's flow, each alone and together, on
the flow of commit 1574a48 (the layout of release 1.0's run top-12, rebuilt the same at 4 threads),
and each layout was timed by sign-off's slack check run alone. Every variant started from the same
clock tree stage. "Constraints after extraction" read the constraints after the extraction in the
eco and patch stages of the top (the tile's flow unchanged).

============================== ============ =========== ============== ======== ========
Variant                        Setup SS     Hold FF     Shift setup SS Hold     Overflow
                               (ps)         (ps)        / hold FF (ps) buffers  (tracks)
============================== ============ =========== ============== ======== ========
top-12 (none)                  +18.7        +7.7        +2617 / +7.7   5,701    499
all three                      +16.7        +7.3        +2719 / +7.3   5,526    434
rules for estimates            +10.2        +7.3        +2712 / +7.3   5,832    434
constraints after extraction   +35.5        +7.7        +2825 / +7.7   5,701    499
eco setup margin 13            +17.1        +9.1        +2741 / +9.1   6,820    499
constraints after extraction,  +16.9        +9.1        +2746 / +9.1   5,968    499
margin 13
============================== ============ =========== ============== ======== ========

None of them made the flow's timer agree with sign-off's, and none is applied:

- The rules for estimates read the data paths faster at global route, so setup repair there
  stopped sooner (the flow's slack after it fell from +31.2 to +22.8 ps), and sign-off lost
  8.5 ps. They also change the global routes themselves (434 tracks of overflow in place of 499).
- The layout before the eco stage is the same in the top-12, constraints-after-extraction, margin-13
  and combined variants, and reads about +35.5 ps at sign-off. The eco stage started from +16.3 ps
  in the flow's view, above either margin, and ran its rounds for the flow's fanout limit of 24
  (one pin exactly at it) and the reset net's slew; each round that it kept cost 17 to 19 ps of
  sign-off's setup. With the constraints read after extraction both rounds lost and were taken
  back, which is all of that variant's gain, and with the margin of 13 they were kept again.
- With the constraints after extraction the flow still picks another reference register than
  sign-off (``g_distribution[3]``'s ``d1_data[96]`` against ``u_slot5.tile_data[65]``).

The release flow after these trials keeps the route stage and the order of reading as they were
and repairs setup to 20 ps in the eco stage (top closure record, trial top-13k). That the eco
stage's rounds for a flow-only limit can cost sign-off's setup is open; OpenROAD's extraction at
the patch and final stages, the fourth proposal, was not tried on a layout.

On the top-15 layout
--------------------

The same comparison ran on the layout of commit 9ff3219 (the turned SRAMs and 24 slot rows),
against run top-15's timing facts (sign-off's slack check alone, func at SS and FF), with
``CORRELATION_SIGNOFF`` naming that run's folder. Differences are the flow's slack minus
sign-off's, in ps.

========================================== ========== ================ ============== ==========
Timing of the top-15 layout                Worst (ps) Mean, deviation  Range          All ends
                                                      (worst 100)      (worst 100)    (mean)
========================================== ========== ================ ============== ==========
sign-off, SS setup                         +40.0
flow extraction, SS setup                  +27.1      -10.2, 11.0      -21.1 to +10.5 -8.4
sign-off's parasitics, SS setup            +40.2      -2.9, 2.6        -6.6 to +0.3   -5.1
sign-off, FF hold                          +5.6
flow extraction, FF hold                   +4.9       -0.8, 0.5        -1.5 to +0.9   -2.7
sign-off's parasitics, FF hold             +5.8       +0.1, 0.1        -0.3 to +0.2   -3.4
========================================== ========== ================ ============== ==========

The flow's own extraction reads setup 12.9 ps worse than sign-off at the worst end, and its worst
end is another register (``u_neighbour.n1_up[14]``, where sign-off's is port 1's
``r1_up_y[11]``); on sign-off's parasitics the flow's timer is within 0.2 ps of sign-off's worst
setup and hold. The residual is the flow's extraction, as on the top-11 layout, and it leans to
the safe side at setup on this layout; hold agrees within 1.5 ps over the worst 100. No extraction
setting is changed.

Clock arrivals on the release 7.0 layout
----------------------------------------

The eco stage's extraction of the routed top of run top-21 (release 7.0, slow corner) was set
beside sign-off's arrivals at the 8,162 ``clk`` register clock pins, grouped by the 593 leaf
buffers that drive them. With the flow's arrivals divided by its 5% late derate, each leaf's
mean lies 3.4 ps above sign-off's on average, with a standard deviation of 1.5 ps, and the
differences range from -1.1 to +8.9 ps; after the common offset the leaves differ by -5.4 to +4.5
ps. The
flow's leaf spread (449.7 to 476.5 ps after the offset) matches sign-off's (450.0 to 476.0 ps),
which is what lets the eco stage balance the leaves on its own extraction (top closure record,
section Clock leaves on the routed top). On the balanced layout (run top-22) sign-off read 17.8 ps
of spread where the flow's extraction read 12.4 ps (11.8 ps without its derate), the difference
being these per-leaf residuals.

Not done
--------

Sign-off's own timing was not run again: its facts list every endpoint, so its reports were not
needed at a larger count. The path details above that name sign-off's side come from an OpenROAD
session of the same layout, libraries, constraints and parasitics, which read sign-off's worst
setup (+3.3 ps) and hold (+5.9 ps at FF) exactly. TT and shift mode were not compared. The
estimates at placement were looked at only for their clocks (+40.5 ps with the clock tree
stage's settings, -19.0 ps with the rules), and no setting for them is proposed.
``scripts/correlate_timing.mk`` is not yet included by the Makefile. Its cases
(``make -f Makefile -f scripts/correlate_timing.mk timing-correlation-cases``) stop the
comparison on a report line it cannot read, on sign-off facts without their end record and on a
missing report, after it passes on the good inputs in ``tests/cases/timing_correlation``.
