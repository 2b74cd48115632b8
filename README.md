# Huacho-RAST

Huacho-RAST is the fine rasterizer of a mid-range GPU, built as one hard
macro on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). It takes triangles from the
setup unit as edge equations on a 384-bit link, steps a 2x2-pixel stamp over
every covered quad in sixteen hardened walkers (`rast_walker`), and returns
each quad with a 32-bit sample mask on eight 144-bit ports, one per shader
core. The top level (`huacho_rast`) holds the intake, setup, dispatch, the
broadcast launch, the spine return and the port registers. It has no SRAMs.

| routed walker | top, run M (one routing pass, router markers in white) | top, run N placed (walkers blue, notch orange) |
|---|---|---|
| ![Routed walker](doc/rast_walker_route.png) | ![Top level after one routing pass](doc/huacho_rast_route.png) | ![Top level of run N after placement](doc/huacho_rast_n_place.png) |

**Status.** Not signed off. The walker is routed to GDS, and its whole
`signoff run` ends SIGNOFF PASS (27 checks). The top has been taken to GDS
once, in run M (the flow of commit 0f8a7cd, the RTL of 042cd5c), with a
detailed route that stopped after the router's first pass (19,360
violations), and its whole `signoff run` has now ended with a verdict,
SIGNOFF OPEN: 20 checks pass, and equiv, rtl, routing, ir, drc, lvs,
parasitics, slack and electrical are open, each failed item on the
pending list.
On that layout sign-off reads -179 ps of setup at SS and -95 ps of hold
at FF, and flat timing agrees with it. The RTL is frozen at 042cd5c. The
changes that run M's sign-off run called for came after it, each citing
that run (`doc/spec.rst`, RTL freeze): the credit count as a packed array
and the column-start scan inputs in the RTL (e2c06b1), the core three rows
above the south edge for the VSS rail's vias (4eeff83), and scan chains
stitched one clock branch at a time (2c3be41), which cut the tree's hold
buffers from 10,834 to 6,272. Run N takes them to global route without
overflow (`runs/top_route_6.rst`), though the router's first pass on it
left 21,104 violations against run M's 19,360, since the longer scan
hops cost what the buffers saved. Run O, run N with the foot raised from
43.2 to 69.12 um, left 15,554 after that pass in 32 minutes, and its
global router took a third of run N's time, at 28 ps more clock insertion.
The full route, ECO, GDS and sign-off run of one of them are the next
step. Every miss stands in `signoff/pending`. Figures
come from the runs named in `runs/runs.rst` and the records beside them,
made with the flow of the commit named in each row; the README's figures
are those of the commits that record runs N and O.

## Targets and results

| target | limit | measured | run | state |
|---|---|---|---|---|
| fill throughput | at least 60 pixels per clock | 60.85 (top bench `test=fill`); model 62.46 | bench at 74a6712 | met |
| walker latency | at most 10 cycles | 9 (walker bench) | bench at 74a6712 | met |
| walker, whole `signoff run` | SIGNOFF PASS | 27 checks passed on each rebuild, the second on another new machine (setup +9.08 ps, hold +6.7 ps, 13.9 mW) | `signoff run signoff/rast_walker.toml -j 6`, `runs/top_route_5.rst` | met |
| walker clock insertion, skew (SS) | 350 ps, 80 ps | 232 ps, 25 ps (54 ps with derates) | walker final, `runs/walker_route.rst` | met |
| walker cells | planned 52,000 | 56,253 synthesized, 61,786 routed | walker final | over the plan |
| walker utilization | 58% | 58% at the floorplan, 62.11% routed (`make -f flow/checks.mk check-util`) | walker final | missed |
| SLVT share | at most 32% of cells | walker 21.0% routed; top 18.5% on run M's final database | `make -f flow/checks.mk check-vt` on run M | met |
| top placed setup at SS | within 5% of the period | -1.2 ps (run M); -4.3 ps (run H); -2.1 ps (run G) | `runs/top_route_5.rst`, `runs/top_clock.rst`, `runs/top_place_4.rst` | met |
| top global route overflow | none | 0 (runs E, F, G placed; runs H, I, L and M after their trees; run J, with 0.45 off M2 and M3, had 16) | `runs/top_route_5.rst`, `runs/top_route_3.rst` | met |
| top cells | planned 32,000 | run N: 40,060 placed with scan, 50,468 after the tree (6,272 hold buffers inserted); run M: 40,126 and 55,887 (10,834) | top N, `runs/top_route_6.rst` | over |
| clock insertion to any flop | 595 ps | run N tree: walker pins 372.9 to 375.9 ps, top registers 539.2 to 575.6 ps (placement parasitics, SS); flat timing of run M after one routing pass reads 705 ps at SS at `u_setup/word[340]` | top N, top M, `runs/top_route_6.rst` | missed on run M's unfinished route |
| block-wide skew | 100 ps | flat timing of run M after one routing pass: 138.4 ps at SS, 121.5 ps at FF | `make -f flow/checks.mk check-flat`, `runs/top_route_6.rst` | missed on run M's unfinished route |
| top hold after the tree | signoff `slack` | run N: +13.3 ps after the tree's repair (run M -18.3 ps); -95.3 ps at FF by sign-off after run M's one routing pass | top N, top M, `runs/top_route_6.rst` | open |
| walker Liberty views against extraction | within 10 ps | 8.0 ps at SS, 4.2 at TT, 2.3 at FF on 3,176 port paths each, early and late (views with early twin arcs) | `make -f flow/flow.mk walker-views-check` on the rebuilt walker | met |
| mutants, default draw | 85% of 30, 70% of 20 | walker 100% and 100%; top 90% and 90% | CI at 74a6712 | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI at 74a6712 | met |
| scan chains shift intact | own check | rebuilt routed walker: 4 chains of 1,168 and 1,169 flops; top, run M's final netlists: 10 chains of 5,711 to 9,352 flops, 28,058 cycles, no failure | `make -f flow/checks.mk check-scan-walker check-scan-top`, `runs/top_route_5.rst` | met on the netlist of an unfinished route |
| channels | at most 10 um | 2.16 um widest, columns abutted (run M) | `check-channels` on run M | met |
| control outputs known after reset | own check (Icarus, four-state) | every control output known at both levels | `runs/checks.rst` | met |
| whole `signoff run`, top | signoff | run M after one routing pass: SIGNOFF OPEN, 20 checks passed; equiv and rtl (the RTL since changed), routing (41 of 44 items), ir (VSS 3.42%, the floorplan since changed), drc (20 rules, 2,048 markers), lvs (753 shorts), parasitics, slack and electrical open | `signoff run signoff/huacho_rast.toml -j 8`, `runs/top_route_6.rst` | open |
| flat timing across the hierarchy | own check | run M: flat and views agree on the top's endpoints (setup -179.0 ps at SS in both, hold -96.1 and -95.3 ps at FF), as sign-off reads them; the walker alone gives sign-off's +9.1 and +6.7 ps; setup into the walkers reads 20.8 ps better on the views than flat | `make -f flow/checks.mk check-flat`, `runs/top_route_6.rst` | compared; 19 failures on run M |

Every miss of either level's sign-off runs stands in `signoff/pending` with
its figure. The walker is over its planned cell count because the 47-bit
step engine and the 96 sample tests, mapped for delay to close 1.0 GHz at
SS, are larger than planned. Sixteen walkers are kept, since twelve cannot
reach the fill goal (doc/design_review.rst, S3), so the block is about
1.0 million cells rather than the 430,000 of the requirements.

## What is open

- The top's full detailed route, on run N or on run O (a foot of 69.12 um,
  26% fewer violations after the first pass). Their global routes are in
  the build folder (`build/flow/huacho_rast_N`, `build/flow/huacho_rast_O`). Run L showed
  that passes 0 to 4 reach 98 violations in 2 h 48 min on 14 threads, and
  the committed settings stop there. The scripted ECO stage (`make -f
  flow/top.mk top-eco`: extraction at both corners, hold and setup repair,
  delay cells for what repair leaves, re-routing of the touched nets, then
  antenna repair) has not run on a routed top.
- A whole `signoff run` of a fully routed top. On run M the whole run
  took 198 minutes, about 2 h 45 min of them in drc's 703 windows on eight
  workers.
- Timing of the routed top. Run M reads -179 ps of setup at SS (inside the
  setup unit) and -95 ps of hold at FF (a scan hop into the setup unit's
  gated registers) after one routing pass, and run N's tree figures are on
  placement parasitics. Flat timing puts the latest register of run M at
  705 ps (limit 595) and the skew at 138 ps (limit 100).
- Sign-off's `rtl` and `equiv` findings and the VSS drop, each addressed in
  the RTL or the flow since run M but not yet on a signed layout.
- The walker's Liberty views hold its internal clock and data delays as
  fixed arcs, without the 5% derates that flat timing puts on them, so
  setup into the walkers reads up to 21 ps better on the views than flat. In shift mode the flat script leaves registers behind clock gates
  untimed, as OpenSTA passes no edge through a gate held open.
- The top's cell count (50,468 after run N's tree against 32,000
  planned), of which 7,871 are hold buffers, most on scan hops within a
  clock branch at the 15 ps hold margin.
- The walker's utilization (62.11% against 58%).
- The top's mutants on a second draw (`--seed 2`): 26 of 30 (bar 26) and
  18 of 20. Its six survivors were read and simulated side by side with
  the plain top, and each is argued equivalent (`runs/mutants_seed2.rst`).
  The arguments are not formal proofs.
- Dead terms that the mutant analysis found in `walker_step` (two of the
  five upper sign candidates can never be selected, `saved_down` always
  equals `down_valid`). Removing them is an RTL change after the freeze
  that waits for the walker's next rebuild.

## Building and testing

The test command, which CI runs on every landing, is

    make -j4 ci

It checks the lock, runs both benches with coverage and mutants, runs the
reference model's checks, takes the walker through global placement with
its flow gate and floorplan check, synthesizes the top, and runs
`signoff run --early` on each level.
A clean-clone dry run of commit 8e567f6 (later commits change records
and the top's floorplan script, which CI does not run) with an empty HOME passed in 66 min 55 s at a lowered priority,
beside the top's sign-off run on eight workers and a detailed route on six
threads; the last dry run on a quieter machine took 22 min 8 s. CI's walker views are not
re-timed (three view sessions in 1.5 minutes, against about 5 minutes each
re-timed), since they serve only the top's synthesis.

`make -k signoff` builds both levels from the sources to GDS, runs
`signoff run` on each, and then the project's own checks with their
bad-input cases. Stage times of both levels from the last rebuild are in
`runs/top_route_5.rst`. It has not been run end to end in one go, since
the top's detailed route and its drc take about three and four or more
hours.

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
