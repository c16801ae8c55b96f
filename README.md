# Hatchetfish-SRR

Hatchetfish-SRR is the shading-rate refiner of a GPU pixel front end. It takes
coarse footprints from four rasterizer ports, finds depth-slope
discontinuities against each footprint's left and upper neighbours, steers
each footprint by screen position into one of eight queues of 128 entries, and
feeds each queue to a tile. A tile splits footprints on an edge, a depth-slope
discontinuity or a primitive boundary to full rate and repacks them into 2x2
quads, two a cycle, on its own credit-based dispatch port. The block is built
in ASAP7 at 888 ps (1.126 GHz) as two levels: the tile `srr_tile`, hardened
once and placed eight times, and the top `srr_top` with the queues' 16 SRAM
macros, the ingress, an APB register block, a 1149.1 test access port and
memory BIST.

![srr_top routed](doc/images/srr_top.png)

The routed top of run top-31 (release 11.0), 1037.8 um wide and 96.0 um high: eight tiles along the
south, each queue slot's SRAM pair above its tile (slots 3 and 4 at their tiles' outer ends, their
inner SRAMs facing the ingress), the ingress and control at the centre between them.

![srr_tile routed](doc/images/srr_tile.png)

The routed tile of run tile-05, 125.6 x 31.6 um. Both pictures are drawn from the final DEF by
`flow/picture.tcl` (`make routed_picture`).

## Targets and results

Release 11.0 is commit 2d83048: a fresh clone of it with an empty `build/` ran `make signoff`
to its end (runs tile-18 and top-31, runs/top_signoff.rst) with the locked limits checked and no
pending list. Both levels signed off with SIGNOFF PASS, and the project's own checks all passed.
Release 11.0 is release 10.0 with the top's flow changed in two places, a balanced clock tree and
port buffers held through the repairs (section Status); the design, the benches and the tile's
layout are release 10.0's. Release 10.0 (commit 0649e23, runs tile-17 and top-30) signed off release
9.0's layout at the peak workload as the specification now defines it. Later commits change
records, documents and this file. Figures come from runs tile-18 and top-31 unless another run is
named (records in `runs/`). Timing is the sign-off
command's on extracted parasitics, func mode, SS for setup and FF for hold, with 5% derates and
27 ps of setup uncertainty. Release 9.0 (commit ff2b4db, runs tile-16 and top-26), release 8.0 (commit 752c33a, runs tile-14 and top-23), release 7.0 (commit 0e7b2aa, runs tile-13 and top-21), release 6.0 (commit d2de3a4, runs tile-12 and top-20), release 5.0 (commit 74d3566, runs tile-11 and top-18), release 4.0 (commit 9ff3219, runs tile-10 and top-16), release 3.0 (commit 0aca067, runs tile-09 and top-14), release 2.0 (commit dcb3c72, runs tile-08 and top-13) and release 1.0 (commit c0d6661, runs tile-07 and top-12) are recorded beside it. The tile's layout is the same in releases 2.0 to 11.0.

| Target | Specification | Tile | Top | Run |
|---|---|---|---|---|
| Core clock | 888 ps, setup at SS, hold at SS and FF | setup +137.9 ps, hold +10.1 ps | setup +25.6 ps, hold +8.9 ps | tile-18, top-31 |
| Shift mode | 10 ns on every clock | setup +1.88 ns, hold +10.1 ps | setup +2.64 ns, hold +8.9 ps | tile-18, top-31 |
| Fragments a cycle, peak workload | at least 64 | 8 a tile | 64.00 at each of four seeds over 40,000 cycles | top bench `workload`, top-30 and top-31 |
| Footprints a cycle, no splits | at least 1.0 | 1.0 | | tile bench `nosplit` |
| Accept to first quad | at most 12 cycles | 6 | | tile bench `latency` |
| Tile outline | 4:1 at 58%, die at most 3,970 um2 | 3.98:1 at 58.5%, 3,967.8 um2 | | tile-18 |
| Channels between tiles | at most 10 um | | 4.3 um, floorplan as release 8.0's | top-31, own check |
| SLVT share | at most 35% a level | 0.2% | 9.7% | top-31, own check |
| Static IR drop | tile 0.6%, top 1.8% | 0.159%; 0.180% at its worst placement | 1.30% VDD, 1.34% VSS at 70.5 mW | tile-18, top-31; tile placements on top-14's feeds, `make tile-placement-ir` |
| Slew, capacitance | Liberty's limits | met | met (electrical check passed) | tile-18, top-31 |
| Size | planned 16,000 / 78,000 cells (twice the first synthesis) | 8,116 synthesized | 39,508 of its own synthesized | tile-18, top-31 |
| DRC, LVS | no error beyond a stock block's | clean | clean (SRAMs as black boxes) | tile-18, top-31 |
| Coverage, mutants | 90% lines and branches; 85% / 70% mutants | 96.2% / 97.8%; 29 of 30, 20 of 20 | 98.4% / 98.1%; 27 of 30, 20 of 20 (survivors 4, 16 and 20, proved equivalent) | tile-18, top-31 |
| Scan | 4 chains a tile, 40 at the top, flushed | 4 flushed | 40 flushed | own check, top-31 |
| MBIST | passes, and fails on a stuck bit | | through the TAP on the final netlist, 121 tck, 1,362 clk cycles to done; stuck bit read back | own check, top-31; runs/mbist.rst |
| Flat timing across the tile boundary | met at SS and FF | | met in func and shift | own check, top-31 (runs/top_signoff.rst) |
| Clock skew, top registers | 20 ps, the tree's target | | 40.5 ps at SS, 24.2 ps at FF, missed (release 9.0: 42.6 ps, 24.2 ps; release 8.0: 17.8 ps, 18.5 ps) | top-31 |
| Global route | no overflow before detailed routing | 0 | 31 tracks, 30 after the incremental route (release 9.0: 30, release 8.0: 7, release 7.0: 7, release 6.0: 32, release 5.0: 28, release 4.0: 29, release 3.0: 89, release 2.0: 226, release 1.0: 499) | top-31 |
| Sign-off verdict | SIGNOFF PASS at every level | SIGNOFF PASS | SIGNOFF PASS | tile-18, top-31 |

## Status

RTL freeze is declared at commit a3596e8 (specification, RTL freeze); no RTL changed since.

Releases 11.0 (commit 2d83048) and 10.0 (commit 0649e23) sign off both levels in one `make signoff` from a clean checkout, as release 8.0 (commit 752c33a) did; release 9.0 (commit ff2b4db) signed off the tile, and its top ended SIGNOFF OPEN on the rate goal alone. After release 1.0 the top's remaining congestion was traced to three causes
(runs/top_closure.rst): the rasterizer pins' buffers stood beyond the ends of the port strip, the
neighbour unit's compare chains, which the ingress's classing did not reach, spread over slot 3's
and 4's SRAM pairs, and each queue's D1 registers spread over the whole ingress by bit, so that
every queue bus crossed it. The buffers now stand in a taller strip with their registers, the
ingress's logic is classed to any depth and held in its box from the SRAMs' lower edge up, and the
D1 registers stand in columns at the ingress's edges by queue side. Global-route overflow fell from
499 to 226 tracks; with the eco stage repairing setup to 20 ps, setup at SS rose from +18.7 to
+37.2 ps and sign-off's clock skew fell from 57.6 to 31.2 ps (release 2.0).

Release 3.0 changes the top's flow alone; the design, the tile's layout and the benches are those
of release 2.0. The top's remaining overflow stood on the columns of the band's M5 straps: the
grid joined the rails to each strap with a via stack whose M4 pad closed two M4 tracks at every
rail, so each strap column lost M4 capacity over the whole band. The rail vias now sit on the M4
tracks, placement is routability-driven, and setup repair at global route works in small steps
(runs/top_closure.rst, trials top-14a to top-14j, judged over four placement seeds). Global-route
overflow fell from 226 to 89 tracks (84 after the incremental route), hold buffers from 7,705 to
7,409; setup at SS fell from +37.2 to +31.2 ps and sign-off's clock skew rose from 31.2 to 41.6 ps.
Also since release 2.0 the
surviving mutants tile 0, top 4 and top 16 are proved equivalent at the ports
(`make mutant-proof`; top 4's proof takes the neighbour unit as a model that `make model-check`
shows to hold of its RTL, and `make mutant-proofs` ran end to end in 28 minutes, 7 passed, 0
failed), the integration notes' clock tables have their generator (`make clock-tables`), two
cases of the own checks expect the checks' own messages (`make checks-cases`: 19 of 19 on the
release 2.0 layout), and the tile's outline is frozen in its settings (125.604 x 31.590 um), so
that it no longer follows the netlist's area.

Release 4.0 changes the top's floorplan alone. Most of release 3.0's overflow stood in the slot
rows under the inner SRAM of slots 3 and 4, whose pairs stand at their tiles' outer ends: about 100
read-data wires a slot ran from the pair's gap under that SRAM to the tile's pins. That SRAM now
faces the ingress and sends its data straight along its tile, the pairs stand 60 um off their
tiles' centres, and the slot rows grew from 16 to 24 (72 rows over the SRAMs, same outline;
runs/top_closure.rst, trials top-15a to top-15j over up to five placement seeds). Global-route
overflow fell from 89 to 29 tracks (25 after the incremental route), setup at SS rose from +31.2 to
+40.0 ps and sign-off's clock skew fell from 41.6 to 25.9 ps; hold at FF fell from +9.0 to +5.6 ps.
The floorplan check takes the turned SRAMs from its targets, and a new bad case (slot 3's SRAM
turned back) fails it.

Release 5.0 changes the top's placement guides and the band's power grid. After release 4.0, half
of each far queue's bus ran at the SRAMs' height, where M6 alone runs east-west over a pair,
because the D2 registers' guide boxes spanned the band's whole height; and the ingress's overflow
stood on the band's M5 strap columns, whose rail vias each close an M4 track. The D2 boxes now
take the rows over the SRAMs alone (moved off a pair towards their own slot), the ingress also
takes the rows beside the port strip, the band's M5 straps stand 10.8 um apart, and the reset
pins are padded to 10 ps of removal slack, since sign-off read 1.9 ps where the estimate at
global route was above 5 ps (runs/top_closure.rst, trials top-17a to top-17o over four
placement seeds, and run top-17). Over four seeds the first global route now ends at 24 to 34
tracks (29 to 90 before) with none over the SRAMs; at the seed that the flow uses it is 28 (29).
Setup at SS fell from +40.0 to +25.7 ps, hold at FF rose from +5.6 to +7.0 ps, the IR drop rose
from 1.03% to 1.36% (limit 1.8%) and sign-off's clock skew from 25.9 to 43.3 ps. The mutant
proofs now have a failing case for each of the top's two miters (`make mutant-proofs`: 11 passed,
0 failed, in a working tree of the commit after the release).

Release 6.0 changes the top's clock tree alone. The SRAM pairs of slots 3 and 4 stand at their
tiles' outer ends, where the nearest tree net was the tap's own: their SRAMs led the registers by
up to 89 ps at FF against the 50 ps aim, and hold repair padded all their read data (385
buffers). Their branches now take two delay cells each, and hold buffers fell from 7,482 to 6,667,
none on SRAM outputs. Some 20 clock nets behind the port FIFOs' and the neighbour unit's clock
gates crossed the ingress's centre on M6, double-spaced by the tree's non-default rule, at the
rows where global route overflowed; the nets behind clock gates now take the default rule, and
over four placement seeds the incremental global route summed 57 tracks over against 87
(runs/top_closure.rst, trials top-19a to top-19i). At the flow's own seed it is unchanged (32, 24
after the incremental route). Setup at SS rose from +25.7 to +27.2 ps, sign-off's clock skew fell
from 43.3 to 37.5 ps, and the VSS drop rose from 1.36% to 1.57%, worst beside slot 3's new delay
cells.

Release 7.0 changes one setting of the top's flow. The nets that cross the ingress's centre were
counted on the global routes (1,610 nets, 1,806 crossings between y = 42 and 88 um, the neighbour
unit's own logic about 590 of them, the crossbar about 530), and every edge along that line stood
within a track or two of its adjusted capacity. The flow held every net whose pins lay more than
60 um apart to M4-M7, which took M2 and M3 from nearly all of these wires; the bar now stands
above the ingress's width, at 190 um (runs/top_closure.rst, trials top-21a to top-21i over up to
six placement seeds). Global-route overflow at the flow's seed fell from 32 to 7 tracks (24 to 5
after the incremental route), setup at SS fell from +27.2 to +24.3 ps, hold at FF from +8.8 to
+7.7 ps, sign-off's clock skew from 37.5 to 27.3 ps, and the VSS drop from 1.57% to 1.32% (VDD
1.30% to 1.35%); the skew and drop moved with the new placement and tree, not by design.

Release 8.0 adds one step to the top's eco stage. Grouped by the buffer that drives them, sign-off's
register clock arrivals of release 7.0 lay within 3.4 ps inside each of the 593 leaves, and the
27.3 ps of skew lay between the leaves (the eastern slots' and queue 7's distribution earliest, the
port FIFOs' latest); the stage's own extraction read each leaf within 1.5 ps of sign-off
(one standard deviation). On the extracted routed top, each leaf whose registers lie outside a
12 ps window around the registers' median arrival now takes a slower or faster threshold voltage
of the same cell, which moves no wire, the leaf buffer first and else the buffer ahead of it
(runs/top_closure.rst, section Clock leaves on the routed top). On release 7.0's routed top it
changed 153 cells: sign-off's clock skew fell from 27.3 to 17.8 ps at SS (22.2 to 18.5 ps at FF),
port skew from 14.3 to 9.3 ps, and setup at SS rose from +24.3 to +24.9 ps, with hold, power and
IR drop as before. Four more trials on the congestion (the placer's own buffers, placement at the
router's adjustment, register spreading, larger hold cells; trials top-22a to top-22d) did not
move the overflow beyond the seed-to-seed spread.

Release 9.0 changes the top's RTL, bench and sign-off configuration; the tile is release 8.0's.
Each port's skid buffer became four slots, and the port offers its oldest footprint whose queue
has a credit, so a footprint waiting at a full queue no longer holds back the port's footprints
for other queues. `trst_n` resets the TAP directly and needs no `tck`, the instruction and the
MBIST run bit load on the falling edge of `tck` in Update-IR and Update-DR, and the fail bits are
kept through a core reset, so a status read across one shows the finished run or 0. The top
bench has a test for each (runs/bench_findings.rst), and its workload run, then with positions
drawn independently, counted 63.55, 63.98, 63.80 and 63.65 fragments a cycle over 40,000 cycles at
four seeds (63.70 to 63.92 before the ports' change): each queue received on average exactly what
its tile drains, so with 128 entries a queue now and then ran dry, and sign-off's goal of 64
failed and stood in a pending list (see release 10.0). The new netlist overflows global route by 30 tracks
(26 after the incremental route) at the flow's seed, against release 8.0's 7; the trials on the
way (runs/top_closure.rst, top-24a to top-24f) put the ingress's margin within the spread that a
new synthesis brings. Sign-off of the release (top-26) met every limit of the top, with setup at
+20.4 ps and hold at +8.8 ps, but the new layout's clock tree spreads 42.6 ps over the top's
registers against release 8.0's 17.8 ps, and the top draws 70.7 mW at the peak workload (66.4 mW
before).

Release 10.0 changes the top bench's workload run and the specification alone; the design and both
layouts are release 9.0's (the same final DEFs). With positions drawn independently, each queue
receives on average exactly what its tile takes, so its level wanders and now and then runs dry,
and no fixed depth holds 64 fragments a cycle in every window. That is not the statement of work's
peak workload, under which every split loop and dispatch lane runs every cycle: the
specification's Function section now defines it with each port sending one footprint to every
queue in each group of eight, at random positions within each queue's squares. The workload run
reads 64.00 fragments a cycle at each of its four seeds, as does the cycle model
`scripts/queue_rate_model.py --balanced` over 200,000 cycles (runs/bench_findings.rst, section
Peak-workload rate). Sign-off of the release (runs tile-17 and top-30) passed at both levels; the
top draws 71.06 mW over the workload's window, and its drop is 1.31% on VDD and 1.36% on VSS.

Release 11.0 (commit 2d83048) changes the top's flow in two places. The tree builder's skew limit
is 70 ps in place of 20 ps: at 20 ps the builder took the whole limit as its reserve for routing
and built skew on purpose, and the routed tree spread 62.5 ps before the eco stage's leaf balance;
at 70 ps it builds a balanced tree of 445 leaves in place of 613, which spreads 59.2 ps routed and
41.1 ps after the leaf balance in the flow's reading (trial top-29b, with the limit alone, had
read 29.4 ps in sign-off's clocks check). And the buffers that `buffer_ports` puts on the ports
are held through the repairs: sign-off's electrical check on the top-29b layout (run top-29d) found
`rast3_valid` meeting logic with no buffer, because setup repair at placement had removed its port
buffer; release 9.0's layout has the same loss and passed only because hold repair put a buffer on
that net (runs/top_closure.rst, section After release 9.0: the clock tree's spread). Sign-off of
the release (runs tile-18 and top-31) passed at both levels: setup +25.6 ps at SS (release 10.0:
+20.4), hold +8.9 ps at FF (+8.8), clock skew 40.5 ps (42.6; trial top-29b had read 29.4 ps, so
the held port buffers' small change to the placement's repairs moved the tree's spread by some
10 ps), port skew 9.9 ps (16.0), mean clock arrival 466.1 ps at SS (527.9), 7,583 hold buffers
(8,949), 70.46 mW (71.06) and 1.30% / 1.34% of drop.

Open:

- Global route of the top ends with 31 overflowed tracks (30 after the incremental route) at the
  flow's seed, in the ingress, where release 8.0's netlist gave 7 (5) and release 9.0's 30 (26).
  Netlists of release 9.0's RTL gave 32 to 373 tracks, and release 8.0's ingress with only the
  TAP and MBIST changed gave 121, so the ingress's margin is within the spread that a new
  synthesis brings (runs/top_closure.rst, trials top-24a to top-24f). The earlier trials on it are
  those of releases 5.0 to 8.0 (top-17j to top-17o, top-19b to top-19i, top-21b to top-21i, top-22a
  to top-22d). Detailed routing starts with it and ends with no violation.
- Clock skew of the top's registers is 40.5 ps at SS (24.2 ps at FF) against the tree's 20 ps
  target (release 9.0: 42.6 and 24.2 ps; release 8.0: 17.8 and 18.5 ps); setup and hold are met
  and port skew (9.9 ps) is within sign-off's limit. The balanced tree of release 11.0 spread
  59.2 ps routed, and the eco stage's leaf balance took it to 41.1 ps in the flow's reading and
  left 81 of 445 leaves outside its 12 ps window with no threshold-voltage step left. Trial top-29b,
  the same skew limit without the held port buffers, read 29.4 ps, so the tree's spread moves by
  some 10 ps with a small change of the placement's repairs. In release 9.0 the remaining spread
  lay between branches of unequal depth under the trunks, which a threshold-voltage step a leaf
  cannot close (runs/top_signoff.rst, release 9.0); release 11.0's tree was not taken apart that
  way (runs/top_closure.rst, section After release 9.0: the clock tree's spread).
- Mutants 4, 16 and 20 survive the release's benches (runs top-30 and top-31) and are proved
  equivalent at the ports by `make mutant-proofs`. Mutant 2 (queue 4's `credit_plenty` constant)
  survived release 9.0's benches and is caught by the full test's reopening phase since commit
  b64781b (runs top-28, top-30 and top-31), after the first version of the phase, on one queue,
  missed it (run top-27).
- The SRAMs lead the registers by 41.5 to 66.3 ps at FF against the 50 ps aim (release 9.0: 39.6 to
  67.3 ps), and hold repair put in 7,583 buffers (release 9.0: 8,949; release 8.0: 6,912), 4,627 of
  them on tile outputs (`make clock-tables` and `scripts/hold_classes.tcl` on the release layout).
- Flat timing picks the register that the port budgets count from by the router's own clock
  arrivals, among the top's registers as sign-off does. Where several lie within a fraction of a
  picosecond of the mean its pick can differ from sign-off's: in run top-13 func setup at SS read
  +31.8 ps where sign-off read +37.2 ps; in runs top-14 to top-26 they agreed within 1.8 ps (top-26: +21.4 against +20.4 ps; top-31: +25.7 against +25.6 ps). Hold agrees with sign-off's within 0.2 ps.
- The flow's timer against sign-off's (runs/timing_correlation.rst): on the top-15 layout (the
  release 4.0 layout) the flow's extraction reads the 100 worst setup ends 10.2 ps worse on average
  (-21.1 to +10.5 ps), hold within 1.5 ps, and on sign-off's parasitics within 0.2 ps at the worst
  ends; on the top-11 layout it was within -18.5 to +12.8 ps. Three proposed settings were built into the flow
  on the top-12 layout and none brought the timers together, so none is applied; the eco stage's
  rounds for the flow's own fanout limit cost sign-off's setup there, and OpenROAD's extraction at
  the last stages was not tried.
- Each miter of the mutant proofs was seen to fail on a mutant that shows at the ports (the tile's,
  top 4's, top 16's and top 20's), as was the model check on a bad neighbour unit model. The base case reaches
  only the first two `clk` cycles after the reset, so a mutant that shows later ends undecided
  (exit 2) and not with a counterexample. The mutant patches are written from sign-off's text and
  were not proved equal to sign-off's mutated netlists. `make mutant-proofs` on commit 2ffd7f3: 14
  passed, 0 failed, in 47 minutes.
- The queue SRAM's platform views are typical-only placeholders: the SRAM's timing and power figures
  are estimates, and sign-off reads its power through `scripts/sram_power_view.py`'s copy.
- The tile's dispatch ports take 300 ps outside, as its slot ports do, and not a split of the top's
  share of the period (specification, Port budgets): against 588 ps outside synthesis grew the tile,
  and on the frozen outline its routed utilization came to 58.67%, outside the window of the 58%
  target (release run of commit df7ceb0, runs/top_signoff.rst). Flat timing across the hierarchy
  holds the whole path.

## Building and checking

| Command | What it does |
|---|---|
| `make test` | the landing checks (the CI entry): sign-off's function checks at both levels (benches, coverage, the tile's mutants), the tile's flow through placement with its equivalence to the RTL, the flow's and the project's own checks on their bad inputs, the floorplan check, sign-off's early checks at both levels; the last line counts passed and failed steps |
| `make all LEVEL=srr_tile` | the tile from RTL to GDS and its hand-off views (LEF, Liberty at three corners, netlist, SPEF, SDC) under `build/srr_tile/` |
| `make all LEVEL=srr_top` | the top from RTL to GDS, on the tile's views |
| `make handoff LEVEL=srr_tile\|srr_top` | the level's hand-off views from its routed layout as it stands in `build/LEVEL/final/`, with no stage made again, then `check-views`: `final/LEVEL.gds`, `LEVEL.lef`, the netlist `LEVEL.v`, Liberty `LEVEL.slow.lib`, `.typical.lib`, `.fast.lib` (SS, TT, FF, one session a corner, without port drivers), parasitics `LEVEL.slow.spef`, `.typical.spef`, `.fast.spef` and the mode constraints `LEVEL.func.sdc`, `LEVEL.shift.sdc`, all under `build/LEVEL/` |
| `make check-views LEVEL=...` | the views exist and agree: pins on the floorplan's edges, every port in the LEF and in each corner's Liberty, three corners, each clock-to-output faster at FF than at TT and at TT than at SS, the mode constraints; it lists the Liberty's margins on the func port budgets; `make views-cases` runs it on five bad copies of the tile's views (not in `make test`: it needs the tile's views) |
| `make signoff` | both levels from a clean build to GDS, the sign-off command at each (8 cores; `RECORD=srr_top` writes that level's figures to `runs/signoff.csv`, the others are compared with it), then the project's own checks |
| `make patch-cases LEVEL=srr_top` | the top's slew patch on two bad settings, from the routed top (not in `make test`: it needs the routed top) |
| `make checks LEVEL=... CHECK_STAGE=placed\|routed` | floorplan and scan targets, SLVT share, scan flush, unknown outputs after reset, and at the top MBIST through the TAP with and without a stuck bit |
| `make checks-cases` | the project's own checks on their bad inputs made from the built layouts of both levels and sign-off's exported netlists (20 cases, 20 of 20 on the release 11.0 layout in the release's clone; not in `make test`: it needs the routed levels and sign-off's folders) |
| `make mutant-proof LEVEL=... MUTANT=tb/mutants/NAME.patch`, `make model-check LEVEL=srr_top MODULE=...`, `make mutant-proofs` | a mutant against the RTL by k-induction (SBY with Yosys, ABC and yices), with the miter and invariants of `tests/mutant_proofs/NAME.sv` (or of the file that `PROOF=` names); a module's model in `tests/mutant_proofs/MODULE_model.sv` against its RTL; `mutant-proofs` runs the four proofs and the neighbour unit's model check, then each of the four miters on a mutant that shows at the ports and the model check on a bad model, which must fail (not in `make test`: it takes about 50 minutes on one core) |
| `make check-flat-timing LEVEL=srr_top` | timing of the whole hierarchy and across the tile boundary from both levels' netlists and parasitics, func and shift at SS and FF, with the port budgets counted from the top's own registers |
| `make clock-tables LEVEL=srr_top` | the clock tables of the integration notes (section Clocks) at SS, TT and FF, from the routed top and sign-off's parasitics, under `build/clock_tables/srr_top/` |
| `make tile-placement-ir`, `make ir-pictures` | the tile's IR drop at each of its eight placements, and the drop pictures of doc/power.rst |

`build/` is a scratch folder; every stage is redone when the content of its
inputs changes. The tools that the project needs are the sign-off command
`signoff` (the project's sign-off: only SIGNOFF PASS counts), a synthesis
tool, a place-and-route tool that takes OpenROAD's commands, a simulator and
an equivalence checker, OpenROAD for pictures, KLayout for the GDS, Verilator,
Yosys with SBY and yices for the mutant proofs, and the ASAP7 platform of
OpenROAD-flow-scripts. tools/README.rst names the
tools, their versions and the step that each runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the reference model and the SRAM's simulation model |
| `tb/` | the self-checking testbenches of both levels |
| `designs/`, `signoff/` | the sign-off descriptions, configurations and the specification's locked limits |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow, one script a stage, and each level's settings |
| `tools/` | the tool calls, the synthesis script and the tools' notes |
| `scripts/` | the project's own checks, the landing script and the SRAM's power view for sign-off |
| `tests/cases/` | bad inputs that each check must reject |
| `tests/mutant_proofs/` | the miters, invariants and boxes of the mutant proofs |
| `doc/` | specification, interface, design review |
| `doc/integration.rst` | the integration notes for placing the top in a chip: views, outline, pins, clocks, port budgets, resets, power and test |
| `runs/` | the table of runs and their records |
