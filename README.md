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

The routed top of run top-12 (release 1.0), 1037.8 um wide and 96.0 um high: eight tiles along the
south, each queue slot's SRAM pair above its tile (slots 3 and 4 at their tiles' outer ends), the
ingress and control at the centre between them.

![srr_tile routed](doc/images/srr_tile.png)

The routed tile of run tile-05, 125.6 x 31.6 um. Both pictures are drawn from the final DEF by
`flow/picture.tcl` (`make routed_picture`).

## Targets and results

Release 1.0 is commit c0d6661: a fresh clone of it with an empty `build/` ran `make signoff` to its
end in one go (runs tile-07 and top-12, runs/top_signoff.rst), SIGNOFF PASS at both levels and
every own check of that commit passing. Figures come from those runs unless another run is named
(records in `runs/`). Timing is the sign-off command's on extracted parasitics, func mode, SS for
setup and FF for hold, with 5% derates and 27 ps of setup uncertainty.

| Target | Specification | Tile | Top | Run |
|---|---|---|---|---|
| Core clock | 888 ps, setup at SS, hold at SS and FF | setup +137.9 ps, hold +10.1 ps | setup +18.7 ps, hold +7.7 ps | tile-07, top-12 |
| Shift mode | 10 ns on every clock | setup +1.88 ns, hold +10.1 ps | setup +2.62 ns, hold +7.7 ps | tile-07, top-12 |
| Fragments a cycle, peak workload | at least 64 | 8 a tile | 64.0 | top bench `workload` |
| Footprints a cycle, no splits | at least 1.0 | 1.0 | | tile bench `nosplit` |
| Accept to first quad | at most 12 cycles | 6 | | tile bench `latency` |
| Tile outline | 4:1 at 58%, die at most 3,970 um2 | 3.99:1 at 58.5%, 3,967.8 um2 | | tile-07 |
| Channels between tiles | at most 10 um | | 4.3 um | top-12, own check |
| SLVT share | at most 35% a level | 0.2% | 11.4% | top-12, own check |
| Static IR drop | tile 0.6%, top 1.8% | 0.159%; 0.180% at its worst placement | 0.91% VDD, 1.00% VSS at 66.3 mW (SRAMs at 2 mW) | tile-07, top-12, `make tile-placement-ir` |
| Slew, capacitance | Liberty's limits | met | met (worst 126 ps of 320 at SS) | tile-07, top-12 |
| Size | planned 16,000 / 78,000 cells (twice the first synthesis) | 8,116 synthesized | 38,903 of its own synthesized, 68,553 placed | tile-07, top-12 |
| DRC, LVS | no error beyond a stock block's | clean | clean (SRAMs as black boxes) | tile-07, top-12 |
| Coverage, mutants | 90% lines and branches; 85% / 70% mutants | 96.2% / 97.8%; 27 of 30, 19 of 20 | 98.3% / 98.0%; 28 of 30, 18 of 20 | tile-07, top-12 |
| Scan | 4 chains a tile, 40 at the top, flushed | 4 flushed | 40 flushed | own check, top-12 |
| MBIST | passes, and fails on a stuck bit | | through the TAP on the final netlist: 121 tck, 1,362 clk cycles to done; stuck bit read back | own check, top-12; runs/mbist.rst |
| Flat timing across the tile boundary | met at SS and FF | | met in func and shift: whole hierarchy hold +7.7 ps at FF, hold into a tile +10.8 ps at FF | own check on the top-12 layout (runs/flat_timing.rst) |
| Global route | no overflow before detailed routing | 0 | 499 tracks (was 8,077) | top-12 |
| Sign-off verdict | SIGNOFF PASS at every level | SIGNOFF PASS | SIGNOFF PASS | tile-07, top-12 |

## Status

RTL freeze is declared at commit d4a316f (specification, RTL freeze); no RTL changed since.

Both levels are signed off in one `make signoff` from a clean checkout (release 1.0, commit
c0d6661). The top was laid out again at the causes found in the closure work (runs/top_closure.rst):
the SRAM pairs of slots 3 and 4 moved out of the ingress's way and the ingress held between them,
which took global-route overflow from 8,077 to 499 tracks; LVT clock buffers, which took the mean
clock arrival at SS from 604 to 482 ps; scan chains that keep each clock gate's flops together; and
the write masks on 128 tie cells with no buffer tree. Hold buffers fell from 16,201 to 5,701, and
setup at SS rose from +3.3 to +18.7 ps.

Open:

- Global route of the top still ends with 499 overflowed tracks (one each on 484 edges, in the slot
  rows at the inner edges of slot 3's and slot 4's pairs and at the ends of the port strip), and
  detailed routing starts with them; it ends with no violation.
- Setup at SS is +18.7 ps, short of the +20 ps aimed at for ECO room.
- The register clock spread after global route is 42 ps at SS (flow estimate), twice the tree's
  20 ps target; sign-off reads 57.6 ps of skew.
- Hold buffers that remain: 4,472 on the tile dispatch outputs and 1,026 on the input ports, where
  the port budgets hold data from the mean clock arrival with 0 ps and the 5% derates on the
  uncommon clock paths take more than the launch's clock-to-output; they follow the budgets.
- Flat timing picks the register that the port budgets count from by the router's own clock
  arrivals, among the top's registers as sign-off does. Where several lie within a fraction of a
  picosecond of the mean, its pick can differ from sign-off's: on the top-12 layout func setup at SS
  reads +16.6 ps where sign-off reads +18.7 ps. Hold agrees with sign-off's.
- The flow's timer against sign-off's (runs/timing_correlation.rst, on the top-11 layout): within
  -18.5 to +12.8 ps on the 100 worst setup ends with the flow's extraction, -6.8 to +0.6 ps with
  sign-off's parasitics; the proposed estimate and extraction settings are not yet in the flow.
- Surviving mutants: sign-off counted four in the top and four in the tile in release 1.0. Tests
  added since (tile runs check that an idle dispatch lane holds its quad, the new tile run `empty`,
  new phases of the top's `full` and `reset_alone`) catch five of them in sign-off's mutant check
  run alone (tile 29 of 30 and 20 of 20, top 28 of 30 and 20 of 20). Of the other three, tile 0
  and top 16 are proved equivalent at the ports from reset by k-induction (`make mutant-proof`,
  top 16 with the ingress, configuration and TAP compared at their pins); top 4 stays listed, its
  proof undecided (runs/bench_findings.rst). These tests and proofs are not part of release 1.0's
  run.
- The queue SRAM's platform views are typical-only placeholders: the SRAM's timing and power figures
  are estimates, and sign-off reads its power through `scripts/sram_power_view.py`'s copy.
- The tile's dispatch output budget in `constraints/srr_tile.sdc` (300 ps outside) is looser than the
  specification's split (273 ps inside); the tile's Liberty reads about 283 ps inside.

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
| `make mutant-proof LEVEL=... MUTANT=tb/mutants/NAME.patch`, `make mutant-proofs` | a mutant against the RTL by k-induction (SBY with Yosys, ABC and yices), with the miter and invariants of `tests/mutant_proofs/NAME.sv`; `mutant-proofs` runs the three proofs and the tile's proof on a mutant that shows at the ports, which must fail (not in `make test`: top 4's proof does not finish, and each of its two runs stops at 30 minutes) |
| `make check-flat-timing LEVEL=srr_top` | timing of the whole hierarchy and across the tile boundary from both levels' netlists and parasitics, func and shift at SS and FF, with the port budgets counted from the top's own registers |
| `make tile-placement-ir`, `make ir-pictures` | the tile's IR drop at each of its eight placements, and the drop pictures of doc/power.rst |

`build/` is a scratch folder; every stage is redone when the content of its
inputs changes. The tools that the project needs are the sign-off command
`signoff` (the project's sign-off: only SIGNOFF PASS counts), a synthesis
tool, a place-and-route tool that takes OpenROAD's commands, a simulator and
an equivalence checker, OpenROAD for pictures, KLayout for the GDS, Verilator,
and the ASAP7 platform of OpenROAD-flow-scripts. tools/README.rst names the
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
| `doc/` | specification, interface, design review |
| `doc/integration.rst` | the integration notes for placing the top in a chip: views, outline, pins, clocks, port budgets, resets, power and test |
| `runs/` | the table of runs and their records |
