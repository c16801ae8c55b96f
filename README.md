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

The routed top, 1040.9 um wide: eight tiles along the south, each queue slot's
SRAM pair above its tile, the ingress and control at the centre.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`),
on commit 16bd765 (layout) and 9cb8520 (records) unless the run says otherwise. Timing is from the sign-off
command on extracted parasitics, func mode, SS for setup and FF for hold, with
5% derates and 27 ps of setup uncertainty.

| Target | Specification | Tile | Top | Run |
|---|---|---|---|---|
| Core clock | 888 ps, setup at SS, hold at SS and FF | setup +137.9 ps, hold +10.1 ps | setup +3.3 ps, hold +5.9 ps | tile-05, top-07 |
| Shift mode | 10 ns on every clock | met | setup +2.65 ns, hold +5.9 ps | tile-05, top-07 |
| Fragments a cycle, peak workload | at least 64 | 8 a tile | 64.0 | top bench `workload` |
| Footprints a cycle, no splits | at least 1.0 | 1.0 | | tile bench `nosplit` |
| Accept to first quad | at most 12 cycles | 6 | | tile bench `latency` |
| Tile outline | 4:1 at 58% | 3.99:1 at 58.3% (routed) | | tile-05, own check |
| Channels between tiles | at most 10 um | | 4.3 um | top-06, own check |
| SLVT share | at most 35% a level | 0.2% | 11.4% | own check, routed |
| Static IR drop | tile 0.6%, top 1.8% | 0.159% | not finished in top-07 | tile-05, top-07 |
| Size | about 23,000 / 15,000 cells planned | 8,116 synthesized | 38,903 of its own, synthesized | tile-05, top-07 |
| DRC, LVS | no error beyond a stock block's | clean | clean (SRAMs as black boxes) | tile-05, top-07 |
| Coverage, mutants | 90% lines and branches; 85% / 70% mutants | 96.2% / 97.8%; 27 of 30, 19 of 20 | pass (top-07) | tile-05, top-07 |
| Scan | 4 chains a tile, 40 at the top, flushed | 4 flushed | 40 flushed | own check, routed |
| MBIST | passes, and fails on a stuck bit | | on RTL and on the synthesized and final netlists (gate simulation) | top bench `mbist`, `mbist_fault` |
| Sign-off verdict | SIGNOFF PASS at every level | SIGNOFF PASS | not signed off: electrical fails, and the run had not ended | tile-05, top-07 |

## Status

The tile is signed off: its whole sign-off run (tile-05) ends in SIGNOFF
PASS. The top is not signed off. Its whole run (top-07) passes timing in both
modes at every corner, the benches, coverage, mutants, gate simulation,
equivalence, DRC, LVS, placement and grid, and fails as listed below; each miss
stands in `signoff/pending` with its figure.

Open:

- Electrical at the top: eight pins over the 320 ps slew limit at SS (worst
  442 ps, rebuffers on long band wires), in `signoff/pending`.
- The whole run of the top (top-07) had not finished its clocks, routing,
  power, IR, macros, constraint and level checks when this was written; the
  crossings, listed after the run, pass in a crossings-only run.
- Flat timing across the tile boundary (the project's own check, on both
  levels' final netlists and sign-off parasitics) passes in func mode at SS
  and FF; the worst is hold +8.3 ps into a tile at FF. Shift mode is not
  covered by it.
- Global routing of the top ends with 8,077 overflowed tracks, which detailed
  routing clears with no violation.
- The top's own logic is 2.6 times its planned 15,000 cells (within the
  limit), and the tile a third of its planned 23,000 (the planned size is
  corrected to the measured count; no logic is added to reach a size).
- RTL freeze is not declared yet.
- Figures that rest on the SRAM's typical-only model (its timing at every
  corner, its 2 mW in the IR analysis) are estimates.

## Building and checking

| Command | What it does |
|---|---|
| `make test` | the landing checks (the CI entry): sign-off's function checks at both levels, the tile's flow through placement with its equivalence to the RTL, the flow's and the project's own checks on their bad inputs, the floorplan check, sign-off's early checks at both levels; the last line counts passed and failed steps |
| `make all LEVEL=srr_tile` | the tile from RTL to GDS and its hand-off views (LEF, Liberty at three corners, netlist, SPEF, SDC) under `build/srr_tile/` |
| `make all LEVEL=srr_top` | the top from RTL to GDS, on the tile's views |
| `make signoff` | both levels from a clean build to GDS, the sign-off command at each (8 cores; `RECORD=srr_top` writes that level's figures to `runs/signoff.csv`, the others are compared with it), then the project's own checks |
| `make patch-cases LEVEL=srr_top` | the top's slew patch on two bad settings, from the routed top (not in `make test`: it needs the routed top) |
| `make checks LEVEL=... CHECK_STAGE=placed\|routed` | floorplan and scan targets, SLVT share, scan flush, unknown outputs after reset |
| `make check-flat-timing LEVEL=srr_top` | timing across the tile boundary from both levels' netlists and parasitics |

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
| `scripts/` | the project's own checks and the landing script |
| `tests/cases/` | bad inputs that each check must reject |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and their records |
