# Huacho-RAST

Huacho-RAST is the fine rasterizer of a mid-range GPU, built as one hard
macro on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). It takes triangles from the
setup unit as edge equations on a 384-bit link, steps a 2x2-pixel stamp over
every covered quad in sixteen hardened walkers (`rast_walker`), and returns
each quad with a 32-bit sample mask on eight 144-bit ports, one per shader
core. The top level (`huacho_rast`) holds the intake, setup, dispatch, the
broadcast launch, the spine return and the port registers. It has no SRAMs.

| routed walker | top, run M (one routing pass, router markers in white) |
|---|---|
| ![Routed walker](doc/rast_walker_route.png) | ![Top level after one routing pass](doc/huacho_rast_route.png) |

**Status.** Not signed off. The walker is routed to GDS, and its whole
`signoff run` ends SIGNOFF PASS (27 checks) again after a second rebuild
from the committed files on a new machine. The top has been taken to GDS
once, in run M, and through its first whole `signoff run`, both with the
flow of commit 0f8a7cd on the RTL of 042cd5c. Run M is dirty on purpose:
with both levels to rebuild in one session, its detailed route stopped
after the router's first pass (19,360 violations), so that the GDS and the
whole sign-off run could be made once and every miss listed
(`runs/top_route_5.rst`). Its tree put the walker pins within 1.9 ps and
the top's registers at 542 to 568 ps on placement parasitics, with setup
at -0.34 ps and hold at -18.3 ps after repair. On the routed top, sign-off
reads -179 ps of setup and -95 ps of hold, and flat timing puts the
latest register at 705 ps of insertion. With the route unfinished (4,984
nets without full parasitics) these figures do not yet say how the
finished top will time. Run L had shown that the same
tree routes to 98 violations after pass 4 in 2 h 48 min
(`runs/top_route_4.rst`), and the full route with the ECO stage remains
the next step. Every miss of the whole run stands in `signoff/pending`.
The RTL is frozen at commit 042cd5c. Figures come from the runs named in
`runs/runs.rst`, made on the RTL of 042cd5c and the flow of the commit
named in each row. The README's figures are those of the commit that
records run M and of the records named beside them.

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
| top cells | planned 32,000 | run M: 40,126 placed with scan, 55,887 after the tree, 13,290 of them named as hold buffers (taps and end caps left out); run I: 55,142 | top M, `runs/top_route_5.rst` | over |
| clock insertion to any flop | 595 ps | run M tree: walker pins 375.0 to 376.9 ps, top registers 542 to 568 ps (placement parasitics, SS); after one routing pass, flat timing reads 705 ps at SS at `u_setup/word[340]` | top M, `runs/top_route_5.rst` | missed on run M's unfinished route |
| block-wide skew | 100 ps | flat timing of run M after one routing pass: 138.4 ps at SS, 121.5 ps at FF | `make -f flow/checks.mk check-flat`, `runs/top_route_5.rst` | missed on run M's unfinished route |
| top hold after the tree | signoff `slack` | -18.3 ps after the tree's repair in run M, -4.4 ps in run I; -95.3 ps at FF by sign-off after run M's one routing pass | top M, `runs/top_route_5.rst` | open |
| walker Liberty views against extraction | within 10 ps | 8.0 ps at SS, 4.2 at TT, 2.3 at FF on 3,176 port paths each, early and late (views with early twin arcs) | `make -f flow/flow.mk walker-views-check` on the rebuilt walker | met |
| mutants, default draw | 85% of 30, 70% of 20 | walker 100% and 100%; top 90% and 90% | CI at 74a6712 | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | CI at 74a6712 | met |
| scan chains shift intact | own check | rebuilt routed walker: 4 chains of 1,168 and 1,169 flops; top, run M's final netlists: 10 chains of 5,711 to 9,352 flops, 28,058 cycles, no failure | `make -f flow/checks.mk check-scan-walker check-scan-top`, `runs/top_route_5.rst` | met on the netlist of an unfinished route |
| channels | at most 10 um | 2.16 um widest, columns abutted (run M) | `check-channels` on run M | met |
| control outputs known after reset | own check (Icarus, four-state) | every control output known at both levels | `runs/checks.rst` | met |
| whole `signoff run`, top | signoff | run M after one routing pass: 16 checks passed; structure (fixed since), parasitics, electrical, equiv, slack, rtl, ir, lvs and routing (11,829 markers) failed; drc had not ended at the session's end, so the run has no verdict; grid and levels passed in a separate run | `runs/top_route_5.rst` | open |
| flat timing across the hierarchy | own check | run on run M after one routing pass; its worst paths are port paths that it does not time as sign-off does, so it is not yet a comparison | `make -f flow/checks.mk check-flat`, `runs/top_route_5.rst` | open |

Every miss of either level's sign-off runs stands in `signoff/pending` with
its figure. The walker is over its planned cell count because the 47-bit
step engine and the 96 sample tests, mapped for delay to close 1.0 GHz at
SS, are larger than planned. Sixteen walkers are kept, since twelve cannot
reach the fill goal (doc/design_review.rst, S3), so the block is about
1.0 million cells rather than the 430,000 of the requirements.

## What is open

- The top's full detailed route. Run M routed only the router's pass 0
  (19,360 violations). Run L showed that the same flow reaches 98
  violations after pass 4 in 2 h 48 min on 14 threads, and the committed
  settings stop there. A rebuild of both levels and that route do not fit
  in one session with the sign-off run after them, so the walker's views
  and GDS must be kept from one session to the next.
- The whole `signoff run` of the top to a verdict. Run M's run had no
  verdict, since its drc check (703 windows at two to three a minute) had
  not ended in the session. Every other check ended, and
  its misses stand in `signoff/pending`.
- The RTL's `count` array in `rast_dispatch`, which synthesis turns into a
  widened memory with renamed flops, so that sign-off's `rtl` check pairs
  949 registers wrongly. A packed array avoids it. It is an RTL change
  after the freeze and will cite run M's sign-off run.
- The scan inputs of the first walker of each column, tied to zero in the
  RTL and joined to `scan_in[7:0]` in the layout, which `equiv` and `rtl`
  report as 8 differing macro inputs.
- The VSS drop of 3.42% (limit 2%) at the foot's south edge.
- Timing after the top's detailed route. The scripted ECO stage
  (`make -f flow/top.mk top-eco`: extraction at both corners, hold and
  setup repair, delay cells for what repair leaves, re-routing of the
  touched nets only, then antenna repair) has not run on a routed top. It
  also gates `scan_out[9:8]` with `scan_en` as the column ends already are.
- Flat timing. The script ran on run M, but its worst paths are port paths
  that it does not time as sign-off does (the routed walker alone reads
  -152.5 ps there against sign-off's +9.1 ps), so it does not yet compare
  the levels.
- The top's cell count (55,887 after run M's tree against 32,000 planned),
  13,290 of them hold buffers, mostly on scan hops (nearly every top scan
  flop's SI needs one at a 15 ps hold margin).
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
A clean-clone dry run of commit e9a5fdd with an empty HOME took 22 min
8 s on a machine that was also running the top's drc on four workers. CI's walker views are not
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
