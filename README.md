# Huacho-RAST

Huacho-RAST is the fine rasterizer of a mid-range GPU, built as one hard
macro on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). It takes triangles from the
setup unit as edge equations on a 384-bit link, steps a 2x2-pixel stamp over
every covered quad in sixteen hardened walkers (`rast_walker`), and returns
each quad with a 32-bit sample mask on eight 144-bit ports, one per shader
core. The top level (`huacho_rast`) holds the intake, setup, dispatch, the
broadcast launch, the spine return and the port registers. It has no SRAMs.

| routed walker | placed top |
|---|---|
| ![Routed walker](doc/rast_walker_route.png) | ![Placed top level](doc/huacho_rast_place.png) |

**Status.** Not signed off. The walker is routed to GDS, and its whole
`signoff run` ends SIGNOFF PASS again after a rebuild from the committed
files on a new machine (27 checks). The top is placed at full size with its
own scan chains (-4.3 ps at SS) and has its own clock trunk and tree. Run
I's tree, balanced on the routed walker's views, puts the walker pins within
1.2 ps and the top's registers at 543 to 562 ps at SS on placement
parasitics, with setup at -6.1 ps and hold at -4.4 ps after its repair.
Run I's detailed route reached 131 violations after its pass 5 and was
stopped: 18 Rect Only steps where wide trunk wires narrow on M4 next to
buffer pins did not move (`runs/top_route_3.rst`). With the trunk's M4 at
minimum width and more capacity taken off M3 in global routing, run L
routed to 98 violations after pass 4, none of them Rect Only, in 2 h 48 min
against run I's 3 h 29 min for the same passes; its pass 5 then ran mostly on one
thread for 2 h 48 min (40 violations), and pass 6 ended with the session
(`runs/top_route_4.rst`). The route now stops after pass 4 and leaves the
rest to the ECO stage. The top's GDS, its whole `signoff run`, the ECO
stage on its routed database, flat timing and the shift simulation of the
routed top are not done. On run L's synthesized netlist, a partial
`signoff run` (`--only design,bench,coverage,mutants,size`) passed all five.
The RTL is frozen at commit 042cd5c. Figures come from the runs named in
`runs/runs.rst`, made on the RTL of 042cd5c and the flow of the commit
named in each row. The README's figures are those of the flow at the commit that
records run L's detailed route and the records named beside them.

## Targets and results

| target | limit | measured | run | state |
|---|---|---|---|---|
| fill throughput | at least 60 pixels per clock | 60.85 (top bench `test=fill`); model 62.46 | bench at 74a6712 | met |
| walker latency | at most 10 cycles | 9 (walker bench) | bench at 74a6712 | met |
| walker, whole `signoff run` | SIGNOFF PASS | 27 checks passed on the rebuild (flow's final report +9.08 ps setup, as before) | `signoff run signoff/rast_walker.toml -j 4`, `runs/rebuild.rst` | met |
| walker clock insertion, skew (SS) | 350 ps, 80 ps | 232 ps, 25 ps (54 ps with derates) | walker final, `runs/walker_route.rst` | met |
| walker cells | planned 52,000 | 56,253 synthesized, 61,786 routed | walker final | over the plan |
| walker utilization | 58% | 58% at the floorplan, 62.11% routed (`make -f flow/checks.mk check-util`) | walker final | missed |
| SLVT share | at most 32% of cells | walker 21.0% routed; top 20.8% placed (`check-vt`, run F) | walker final, top F | met |
| top placed setup at SS | within 5% of the period | -4.3 ps (run H, walker views from its tree database); -2.1 ps (run G) | `runs/top_clock.rst`, `runs/top_place_4.rst` | met |
| top global route overflow | none | 0 (runs E, F, G placed; runs H, I and L after their trees; run J, with 0.45 off M2 and M3, had 16) | `runs/top_clock.rst`, `runs/top_route_2.rst`, `runs/top_route_3.rst`, `runs/top_place_4.rst` | met |
| top cells | planned 32,000 | 40,139 placed with scan (run G); after the tree 51,921 in run H and 55,142 in run I, 9,455 and 12,869 of them hold buffers (taps and end caps left out) | top G, H, I, `runs/top_route_2.rst` | over |
| clock insertion to any flop | 595 ps | run I: walker pins 373 to 374 ps, top registers 543 to 562 ps, walker registers at about 549 ps by the routed walker's view (placement parasitics, SS) | top I tree, `runs/top_route_2.rst` | met before routing, not measured on extraction |
| block-wide skew | 100 ps | top registers 19 ps apart at placement parasitics, walker pins 1.2 ps apart, walker registers at about 549 ps by its view (run I); the spread over every flop is not measured | top I tree | not measured on extraction |
| top hold after the tree | signoff `slack` | -4.4 ps after the tree's repair in run I (one endpoint, `scan_in[8]` into a lane FIFO flop), -33.7 ps in run H, -83.3 ps in run E | top I tree | open |
| walker Liberty views against extraction | within 10 ps | 8.0 ps at SS, 4.2 at TT, 2.3 at FF on 3,176 port paths each, early and late (views with early twin arcs) | `make -f flow/flow.mk walker-views-check` on the rebuilt walker | met |
| mutants, default draw | 85% of 30, 70% of 20 | walker 100% and 100%; top 90% and 90% | CI at 74a6712 | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI at 74a6712 | met |
| scan chains shift intact | own check | rebuilt routed walker: 4 chains of 1,168 and 1,169 flops, 3,509 cycles, no failure; top: 10 chains of 5,711 to 9,352 flops shifted intact on run G's placed netlist | `make -f flow/checks.mk check-scan-walker`, `runs/rebuild.rst`, `runs/top_place_4.rst` | met at placement, top not routed |
| channels | at most 10 um | 2.16 um widest, columns abutted (run F) | `check-channels` | met |
| control outputs known after reset | own check (Icarus, four-state) | every control output known at both levels | `runs/checks.rst` | met |
| whole `signoff run`, top | signoff | not run; a partial run (`--only design,bench,coverage,mutants,size`) on run L's synthesized netlist passed all five | `runs/top_route_4.rst` | open |
| flat timing across the hierarchy | own check | not run on routed data | -- | open |

Every open item of the walker's sign-off stands in `signoff/pending` with
its figure. The walker is over its planned cell count because the 47-bit
step engine and the 96 sample tests, mapped for delay to close 1.0 GHz at
SS, are larger than planned. Sixteen walkers are kept, since twelve cannot
reach the fill goal (doc/design_review.rst, S3), so the block is about
1.0 million cells rather than the 430,000 of the requirements.

## What is open

- Detailed routing, GDS and the whole `signoff run` of the top. Run H's
  detailed route was stopped at 88 violations after its pass 8 and run I's
  at 131 after its pass 5, on Rect Only steps at wide clock wires that did
  not move. Run L (run I's tree, the trunk's M4 at minimum width, new layer
  adjustments) had none of those and reached 98 violations after pass 4,
  but its pass 5 ran mostly on one thread for 2 h 48 min (40 left), and its
  pass 6 ended with the session, so no routed top exists yet. The route now stops after pass
  4 (about three hours at 14 threads), and the ECO stage routes again every
  net that its last report names.
- Timing after the top's detailed route. The scripted ECO stage
  (`make -f flow/top.mk top-eco`: extraction at both corners, hold and
  setup repair, delay cells for what repair leaves, re-routing of the
  touched nets only, then antenna repair, which the routing stage now
  leaves to it) has been tried on the global-route database and on the
  routed walker, not on a routed top, and not with antenna repair. It also gates `scan_out[9:8]`
  with `scan_en` as the column ends already are, which removes the
  functional-mode path from the top chains' lockup latches (-19.3 ps on
  `scan_out[8]` after the tree). Run I's tree (and run L, which shares
  it) is balanced on the routed walker's views.
- The top's cell count (55,142 after run I's tree against 32,000 planned),
  12,869 of them hold buffers, mostly on scan hops (nearly every top scan
  flop's SI needs one at a 15 ps hold margin).
- Flat timing, and insertion and skew on extracted parasitics.
- The scan shift simulation of the routed top.
- The walker's utilization (62.11% against 58%).
- The top's mutants on a second draw (`--seed 2`): 26 of 30 (bar 26) and
  18 of 20. Its six survivors were read and simulated side by side with
  the plain top, and each is argued equivalent (`runs/mutants_seed2.rst`).
  The arguments are not formal proofs.
- Dead terms that the mutant analysis found in `walker_step` (two of the
  five upper sign candidates can never be selected, `saved_down` always
  equals `down_valid`). Removing them is an RTL change after the freeze and
  will cite that analysis.

## Building and testing

The test command, which CI runs on every landing, is

    make -j4 ci

It checks the lock, runs both benches with coverage and mutants, runs the
reference model's checks, takes the walker through global placement with
its flow gate and floorplan check, synthesizes the top, and runs
`signoff run --early` on each level.
A clean-clone dry run of commit d64f919 with an empty HOME took 27 min
27 s on a machine that was also routing the top on 14 threads. CI's walker views are not
re-timed (three view sessions in 1.5 minutes, against about 5 minutes each
re-timed), since they serve only the top's synthesis.

`make -k signoff` builds both levels from the sources to GDS, runs
`signoff run` on each, and then the project's own checks with their
bad-input cases. The walker's stage times from the rebuild are in
`runs/rebuild.rst`, the top's in `runs/top_place_4.rst` and
`runs/top_clock.rst`. It has not been run end to end in one go.

| target | what it does |
|---|---|
| `make ci` | the CI test command |
| `make model` | the reference model's fill and latency figures |
| `make gds-walker` | walker from synthesis to GDS and its views |
| `make gds-top` | the top from synthesis to GDS on the walker's views |
| `make signoff` | both levels to GDS, `signoff run` on each, own checks |
| `make -f flow/checks.mk checks` | scan shift, reset, SLVT, utilization, channels, flat timing |
| `make -f flow/checks.mk checks-fail` | each own check on its bad input |

Tools needed: the `signoff` command (the project's sign-off), OpenROAD
flow scripts with the ASAP7 platform (`$FLOW_HOME`, `$PDK_ROOT`), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3 (standard library only).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface note, design review, pictures |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking benches of the top and the walker |
| `model/` | Python reference model (coverage, traversal, throughput) |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations, the project's Tcl hooks, make files by level |
| `scripts/` | floorplan checks, view comparison and the own sign-off checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records and the sign-off record |
| `tests/cases/` | test inputs and bad inputs written here |
