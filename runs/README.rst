Runs
====

Each row is one run of the flow that decided something. Timing is func mode at the slow corner
(SS) for setup and the fast corner (FF) for hold, with 5% derates and 27 ps of setup uncertainty.
Figures at placement use ideal clocks; figures after routing are the sign-off command's, on
extracted parasitics. Area is the cells and taps without fill (utilization times the core area). The record of each run is in the
file named in the last column.

======= ============= ======== ======== ========= ======== ===== ========== ==================
Run     Stage reached WNS (ps) TNS (ns) Hold (ps) Overflow DRC   Area (um2) Record
======= ============= ======== ======== ========= ======== ===== ========== ==================
tile-01 placement     +114.0   0        n/a       n/a      n/a   1895       tile_placement.rst
tile-02 placement     +99.9    0        -5.7      n/a      n/a   1888       tile_placement.rst
tile-03 routed        +81.3    0        +12.9     0        0     2172       tile_hold.rst
tile-04 routed        +81.3    0        +10.2     0        0     2125       tile_hold.rst
tile-05 sign-off      +137.9   0        +10.1     0        0     2111       tile_signoff.rst
top-01  placement     -382     -30.8    n/a       n/a      n/a   n/a        top_placement.rst
top-02  placement     -73.7    -0.57    n/a       n/a      n/a   n/a        top_placement.rst
top-03  placement     +21.7    0        n/a       n/a      n/a   n/a        top_placement.rst
top-05  routed        +61.9    n/a      +4.3      n/a      0     n/a        top_routing.rst
top-06  routed        -56.7    -0.86    met       8077     0     n/a        top_routing.rst
top-07  sign-off      +3.3     0        +5.9      8077     0     n/a        top_signoff.rst
tile-06 sign-off      +137.9   0        +10.1     0        0     2111       tile_signoff.rst
top-08  routed        +8.7     0        +5.5      8077     0     9907       top_routing.rst
top-09  sign-off      +3.3     0        +5.9      8077     0     9907       top_signoff.rst
top-11  sign-off      +3.3     0        +5.9      8077     0     9907       top_signoff.rst
top-12a routed        n/a      n/a      n/a       732      0     n/a        top_closure.rst
top-12i routed        n/a      n/a      n/a       499      0     n/a        top_closure.rst
tile-07 sign-off      +137.9   0        +10.1     0        0     2111       top_signoff.rst
top-12  sign-off      +18.7    0        +7.7      499      0     9006       top_signoff.rst
top-13a routed        n/a      n/a      n/a       565      0     n/a        top_closure.rst
top-13k routed        +37.2    0        +7.1      226      0     8722       top_closure.rst
tile-08 sign-off      +137.9   0        +10.1     0        0     2111       top_signoff.rst
top-13  sign-off      +37.2    0        +5.7      226      0     8722       top_signoff.rst
top-14a routed        n/a      n/a      n/a       226-525  0     n/a        top_closure.rst
top-14i routed        n/a      n/a      n/a       83-282   0     n/a        top_closure.rst
tile-09 sign-off      +137.9   0        +10.1     0        0     2111       top_signoff.rst
top-14  sign-off      +31.2    0        +9.0      89       0     8723       top_signoff.rst
top-15a routed        n/a      n/a      n/a       77-96    n/a   n/a        top_closure.rst
top-15c routed        n/a      n/a      n/a       29-90    n/a   n/a        top_closure.rst
top-15  sign-off      +40.0    0        +5.6      29       0     n/a        top_closure.rst
tile-10 sign-off      +137.9   0        +10.1     0        0     2111       top_signoff.rst
top-16  sign-off      +40.0    0        +5.6      29       0     8757       top_signoff.rst
top-17a global route  n/a      n/a      n/a       52-111   n/a   n/a        top_closure.rst
top-17e global route  n/a      n/a      n/a       31-78    n/a   n/a        top_closure.rst
top-17g global route  n/a      n/a      n/a       37-44    n/a   n/a        top_closure.rst
top-17l global route  n/a      n/a      n/a       24-34    n/a   n/a        top_closure.rst
top-17  sign-off      +29.8    0        +1.9      32       0     n/a        top_closure.rst
tile-11 sign-off      +137.9   0        +10.1     0        0     2111       top_signoff.rst
top-18  sign-off      +25.7    0        +7.0      28       0     8862       top_signoff.rst
top-19d global route  n/a      n/a      n/a       11-52    n/a   n/a        top_closure.rst
top-19f global route  n/a      n/a      n/a       9-32     n/a   n/a        top_closure.rst
top-19  sign-off      +27.2    0        +5.7      32       0     n/a        top_closure.rst
tile-12 sign-off      +137.9   0        +10.1     0        0     2111       top_signoff.rst
top-20  sign-off      +27.2    0        +5.7      32       0     8820       top_signoff.rst
top-21a global route  n/a      n/a      n/a       3-15     n/a   n/a        top_closure.rst
tile-13 sign-off      +137.9   0        +10.1     0        0     2111       top_signoff.rst
top-21  sign-off      +24.3    0        +7.7      7        0     8813       top_signoff.rst
top-22a global route  n/a      n/a      n/a       10-31    n/a   n/a        top_closure.rst
top-22b global route  n/a      n/a      n/a       5-19     n/a   n/a        top_closure.rst
top-22c global route  n/a      n/a      n/a       7-14     n/a   n/a        top_closure.rst
top-22d global route  n/a      n/a      n/a       3-11     n/a   n/a        top_closure.rst
top-22  sign-off      +24.9    0        +7.7      7        0     n/a        top_closure.rst
tile-14 sign-off      +137.9   0        +10.1     0        0     2111       top_signoff.rst
top-23  sign-off      +24.9    0        +7.7      7        0     8813       top_signoff.rst
top-24a routed        n/a      n/a      n/a       121      0     n/a        top_closure.rst
top-24b routed        +27.5    0        n/a       373      0     n/a        top_closure.rst
top-24c routed        n/a      n/a      n/a       306      0     n/a        top_closure.rst
top-24d routed        +25.7    0        n/a       53-72    0     n/a        top_closure.rst
top-24  sign-off      n/a      n/a      n/a       72       n/a   n/a        top_closure.rst
top-24e routed        +21.9    0        n/a       32       0     n/a        top_closure.rst
top-24f routed        +20.5    0        n/a       30       0     n/a        top_closure.rst
top-24g sign-off      +20.4    0        +8.8      30       n/a   n/a        top_closure.rst
tile-15 sign-off      +137.9   0        +10.1     0        0     2111       top_signoff.rst
top-25  sign-off      n/a      n/a      n/a       30       0     n/a        top_signoff.rst
tile-16 sign-off      +137.9   0        +10.1     0        0     2111       top_signoff.rst
top-26  sign-off      +20.4    0        +8.8      30       0     9067       top_signoff.rst
top-27  sign-off      n/a      n/a      n/a       n/a      n/a   n/a        top_signoff.rst
top-28  sign-off      n/a      n/a      n/a       n/a      n/a   n/a        top_signoff.rst
top-29a routed        n/a      n/a      n/a       30       0     n/a        top_closure.rst
top-29b sign-off      +25.1    0        +5.7      31       0     n/a        top_closure.rst
top-29c routed        n/a      n/a      n/a       87       0     n/a        top_closure.rst
tile-17 sign-off      +137.9   0        +10.1     0        0     2111       top_signoff.rst
top-29d sign-off      n/a      n/a      n/a       31       0     n/a        top_closure.rst
top-29e routed        n/a      n/a      n/a       31       0     n/a        top_closure.rst
top-30  sign-off      +20.4    0        +8.8      30       0     9067       top_signoff.rst
tile-18 sign-off      +137.9   0        +10.1     0        0     2111       top_signoff.rst
top-31  sign-off      +25.6    0        +8.9      31       0     8904       top_signoff.rst
======= ============= ======== ======== ========= ======== ===== ========== ==================

The tile's hold at placement is the ideal-clock figure on a scan input, before hold repair.
Runs top-07 and top-09 to top-11 are sign-off runs; top-08 gives the flow's own extraction of the
layout that top-09 and top-11 judged. The top's area is its own cells and taps, without the
SRAMs (36,237 um2) and the tiles. Run top-10, a power and IR run alone, is in the top's sign-off
record.

Trials top-12a to top-12j (ten in all, each to detailed route) are in the closure record, which
gives each one's overflow, clock spread and hold buffers; the table keeps the first and the one that
the flow keeps. Runs tile-07 and top-12 are one ``make signoff`` from a clean checkout of commit
c0d6661 (release 1.0). The flow's own timing of the routed top is compared with sign-off's in the
timing correlation record.

Trials top-13a to top-13q (sixteen, each to detailed route) follow the congestion left after
release 1.0; top-13k, which the flow keeps, was timed by sign-off's slack check alone. Runs tile-08
and top-13 are one ``make signoff`` from a clean checkout of commit dcb3c72 (release 2.0). The hold
figure of top-13 is shift mode's (the removal of ``rst_n``); func hold at FF is +7.1 ps.

Trials top-14a to top-14j (each to detailed route, most at several placement seeds) follow the
congestion left after release 2.0; their overflow is given over seeds 1 to 4, and top-14i is the
flow that is kept. Runs tile-09 and top-14 are one ``make signoff`` from a clean
checkout of commit 0aca067 (release 3.0).

Trials top-15a to top-15j (most at several placement seeds, each stopped after the incremental
global route) follow the congestion left after release 3.0; top-15c is the floorplan that is
kept. Run top-15 is sign-off's slack and electrical checks alone on the layout that ``make all``
built from commit 9ff3219 (the top-15c floorplan at seed 1, routed in detail with no violation). Runs tile-10 and top-16 are one ``make signoff`` from a clean checkout of
commit 9ff3219 (release 4.0).

Trials top-17a to top-17o (at up to four placement seeds, each stopped after the incremental
global route) follow the congestion left after release 4.0; top-17l is the flow that is kept.
Run top-17 is sign-off's slack and electrical checks alone on the top-17l layout at seed 1,
routed in detail with no violation. Runs tile-11 and top-18 are one ``make signoff`` from a clean
checkout of commit 74d3566 (release 5.0). The hold figures of top-17 and top-18 are shift mode's
removal of ``presetn``; func hold at FF is +8.0 ps in both.

Trials top-19a to top-19i (at up to four placement seeds, each stopped after the incremental
global route) follow the hold and congestion findings on the release 5.0 layout; top-19f is the
flow that is kept. Run top-19 is sign-off's slack and electrical checks alone on the layout that
``make all`` built from commit d2de3a4 in the working tree, the same layout that run top-20 judged.
Runs tile-12 and top-20 are one ``make signoff`` from a clean checkout of commit d2de3a4 (release
6.0). The hold figures of top-19 and top-20 are shift mode's removal of ``presetn``; func hold at
FF is +8.8 ps in both.

Trials top-21a to top-21i (at up to six placement seeds, each stopped after the incremental global
route) follow the count of the nets across the ingress's centre on the release 6.0 flow; top-21a
is the flow that is kept. Runs tile-13 and top-21 are one ``make signoff`` from a clean checkout
of commit 0e7b2aa (release 7.0). The hold figure of top-21 is a scan input inside the neighbour
unit at FF, the same in func and shift mode.

Trials top-22a to top-22d (at up to five placement seeds, each stopped after the incremental
global route) try the placer's own buffers, the router's adjustment at placement, the spreading
of registers and larger hold cells on the release 7.0 flow; none is kept. Run top-22 is sign-off's
slack and electrical checks alone on the layout that ``make all`` built from commit 752c33a in a
working tree, whose eco stage balances the core clock's leaves by threshold voltage: clock skew
17.8 ps at SS against top-21's 27.3 ps. Runs tile-14 and top-23 are one ``make signoff`` from a
clean checkout of commit 752c33a (release 8.0); the top's layout before its eco stage is release
7.0's.

Trials top-24a to top-24f (at the flow's placement seed, top-24d also at seeds 2 and 3, each run
to the routed database) lay out the top's RTL changes after release 8.0 on the release 8.0 flow;
their WNS is the flow's own routed setup figure at SS, not sign-off's. Run top-24 is sign-off's
slack, electrical, crossings and power checks alone on the top-24d layout; it failed slack (shift
recovery of ``trst_n``) and crossings, both mended in top-24f, which is commit a3596e8's layout.
Run top-24g is sign-off's crossings, slack and power checks alone on the top-24f layout in a
working tree, the same final DEF as release 9.0's: crossings and slack passed; power failed,
because the bench's workload run then failed its own rate check and power needs it to pass on the
final netlist. Runs tile-15 and top-25 are ``make signoff`` from a clean checkout of commit
ff2b4db (release 9.0); top-25 ended with the session that ran it, 20 checks passed and no verdict.
Runs tile-16 and top-26 are ``make signoff`` from another clean checkout of the same commit, to its
end: SIGNOFF PASS and SIGNOFF OPEN (the rate goal alone). Runs top-27 and top-28 are sign-off's
bench, coverage, mutant and gate-level checks alone on commits 0acc3e8 and b64781b, with the
release layout's netlists. Trials top-29a to top-29c lay out release 9.0's commit with one clock
tree setting changed each; top-29b is sign-off's clocks and slack checks alone on its layout, whose
hold column is the shift figure at FF (func +8.5 ps).

Runs tile-17 and top-30 are one ``make signoff`` from a clean checkout of commit 0649e23 (release
10.0), release 9.0's layout with the peak workload as now defined; every layout figure is
top-26's. Run top-29d is sign-off's checks other than lock, design, bench, coverage, mutants,
goals and record on the top-29b layout, stopped before its last checks ended, and top-29e is the layout of commit 2d83048 (section After release
9.0 of the closure record).

Runs tile-18 and top-31 are one ``make signoff`` from a clean checkout of commit 2d83048 (release
11.0), whose top is laid out with the balanced clock tree and the held port buffers; its layout is
top-29e's.
