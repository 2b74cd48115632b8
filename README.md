# Huacho-RAST

Huacho-RAST is the fine rasterizer of a mid-range GPU, built as one hard
macro on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). It takes triangles from the
setup unit as edge equations on a 384-bit link, steps a 2x2-pixel stamp over
every covered quad in sixteen hardened walkers (`rast_walker`), and returns
each quad with a 32-bit sample mask on eight 144-bit ports, one per shader
core. The top level (`huacho_rast`) holds the intake, setup, dispatch, the
broadcast launch, the spine return and the port registers. It has no SRAMs.

| routed walker v20 | top, run R routed (router markers in white) | top, run R placed (walkers blue, notch orange) |
|---|---|---|
| ![Routed walker](doc/rast_walker_route.png) | ![Routed top level, run R](doc/huacho_rast_route.png) | ![Top level of run R after placement](doc/huacho_rast_r_place.png) |

**Status.** Not signed off. The walker was rebuilt to the locked die-area
goal (walker v20, `runs/walker_route_2.rst`): 115.6 x 112.3 um, 12,986 um2
against 13,300 um2, 57.77% of its core on the final layout, and its whole
`signoff run` ends SIGNOFF PASS (27 checks, the goal included). Its views
now carry setup and hold checks timed under the 5% derates and agree with
its extracted netlist within 7.6 ps at SS (`runs/walker_views.rst`). The
top was taken again to global route on that walker as run R
(`runs/top_route_7.rst`): a trunk built to a measured stage budget puts
the walker clock pins at 294.7 to 297.1 ps and the top's registers at 461
to 492 ps at SS on placement parasitics (run M's trunk: 375 ps and 542 to
576 ps), the foot is sized from its crossing wires and its cells at final
area (86.4 um, die 374,944 um2 against 382,000 um2), and the global route
has no overflow with the trunk on M6 and M7. Its detailed route ended at
92 violations after the committed five passes, all on the spine's east
edge and none in the foot (run M left 1,688 in the foot after one pass).
Flat timing on the extracted route puts the latest flop at 661.7 ps at SS
(limit 595 ps, plan 560 ps) and the skew at 81.5 ps (limit 100 ps, plan
80 ps), since the routed trunk is about 40% slower than the estimate it
was balanced on, and the walker pins part by 26.6 ps. The scripted ECO
crashed in its detailed route (a segmentation fault after
`checkConnectivity break` on 2,709 nets), so the routed top keeps -82 ps
of setup at SS and -51 ps of hold at FF. The top's last sign-off run is
still run M's (SIGNOFF OPEN, 20 checks passed). Every miss stands in `signoff/pending`. Figures
come from the runs named in `runs/runs.rst` and the records beside them;
the README's figures for run S are those of commits 0849cac and fc9aa5b, and
those for run R of commit fff4dfa, with the records that follow them.

## Targets and results

| target | limit | measured | run | state |
|---|---|---|---|---|
| fill throughput | at least 60 pixels per clock | 60.85 (top bench `test=fill`); model 62.46 | bench at 74a6712 | met |
| walker latency | at most 10 cycles | 9 (walker bench) | bench at 74a6712 | met |
| walker, whole `signoff run` | SIGNOFF PASS | 27 checks passed on walker v20 (setup +6.9 ps, hold +4.8 ps, 13.86 mW, die-area goal met) | `signoff run signoff/rast_walker.toml -j 6`, `runs/walker_route_2.rst` | met |
| walker clock insertion, skew (SS) | 350 ps, 80 ps | 232.5 ps, 23.0 ps (52.8 ps with derates), with the func constraints' 29 ps clock driver | walker v20, `runs/walker_route_2.rst` | met |
| walker cells | planned 52,000 | 56,798 synthesized, 63,737 final (with taps) | walker v20 | over the plan |
| walker utilization | 58% on the final walker (57.5 to 58.5%) | 57.77% (`make -f flow/checks.mk check-util`) | walker v20 | met |
| SLVT share | at most 32% of cells | walker v20 20.0% routed; top 18.5% on run M's final database | `walker-report` on v20, `check-vt` on run M | met |
| top placed setup at SS | within 5% of the period | -16.2 ps (run R, on views with derated checks); -1.2 ps (run Q) | `runs/top_route_7.rst`, `runs/top_place_5.rst` | met |
| top global route overflow | none | 0 (run R after its tree, 15.58% usage; runs N, O, Q) | `runs/top_route_7.rst` | met |
| top detailed route | 0 violations | run S: 93 after pass 4 (east walkers' quad pins on the spine's east edge); run R: 92; run S's ECO stopped on DRT-1231 and is being run again | `runs/top_clock_3.rst`, `runs/top_route_7.rst` | open |
| top cells | planned 32,000 | run R: 40,437 placed with scan, 50,650 after the tree (6,888 hold buffers) | top R, `runs/top_route_7.rst` | over |
| clock insertion to any flop | 595 ps (plan: 560 ps flat, extracted) | run S routed and extracted, top on the walkers' views: walker pins 375.0 to 392.5 ps at SS, walkers' latest flops near 601 ps with their own tree (flat not run); run R flat: 661.7 ps | `runs/top_clock_3.rst`, `runs/top_route_7.rst` | missed |
| block-wide skew | 100 ps (plan: 80 ps) | run R routed, flat: 81.5 ps at SS, 82.8 ps at FF | `check-flat` on run R, `runs/top_route_7.rst` | met against the limit, over the plan |
| top hold after the tree | signoff `slack` | run S: -17.8 ps after the tree, +15.0 ps after the global route's repair, +6.6 ps at FF on the extracted route before the ECO (setup -74.5 ps at SS) | top S, `runs/top_clock_3.rst` | open |
| walker Liberty views against extraction | within 10 ps | 7.6 ps at SS, 4.0 at TT, 3.3 at FF on 3,176 port paths each, early and late, both sides under the top's derates | `make -f flow/flow.mk walker-views-check` on walker v20, `runs/walker_views.rst` | met |
| mutants, default draw | 85% of 30, 70% of 20 | walker 30/30 and 20/20; top 29/30 and 19/20 | signoff `--only mutants` at 54e83d5 | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | signoff `--only coverage` at 54e83d5 | met |
| scan chains shift intact | own check | walker v20: 4 chains of 1,168 and 1,169 flops; top, run M's final netlists: 10 chains of 5,711 to 9,352 flops | `check-scan-walker` on v20, `check-scan-top` on run M | met on the walker; the top on run M's netlist |
| channels | at most 10 um | 2.16 um widest, columns abutted (run M) | `check-channels` on run M | met |
| control outputs known after reset | own check (Icarus, four-state) | every control output known at both levels | `runs/checks.rst` | met |
| stamp engine after the post-freeze change | own check | matches the frozen engine from reset, proven by k-induction | `make -f flow/checks.mk check-step-equiv` at bf9f030 | met |
| whole `signoff run`, top | signoff | run M after one routing pass: SIGNOFF OPEN, 20 checks passed; equiv and rtl (the RTL since changed), routing (41 of 44 items), ir (VSS 3.42%, the floorplan since changed), drc (20 rules, 2,048 markers), lvs (753 shorts), parasitics, slack and electrical open | `signoff run signoff/huacho_rast.toml -j 8`, `runs/top_route_6.rst` | open |
| flat timing across the hierarchy | own check | run R routed: every one of 86,191 flops clocked in both modes; insertion 661.7 ps at SS over its limit; views at SS read setup -86.5 ps and flat -82.2 ps | `check-flat` on run R, `runs/top_route_7.rst` | failing on run R |

Every miss of either level's sign-off runs stands in `signoff/pending` with
its figure. The walker is over its planned cell count because the 47-bit
step engine and the 96 sample tests, mapped for delay to close 1.0 GHz at
SS, are larger than planned. Sixteen walkers are kept, since twelve cannot
reach the fill goal (doc/design_review.rst, S3), so the block is about
1.0 million cells rather than the 430,000 of the requirements.

## What is open

- Run S (`runs/top_clock_3.rst`, flow of commit 0849cac and the ECO fix
  fc9aa5b) is the latest top. Its trunk is balanced on an estimate
  calibrated from run R's extraction (the extraction rules give M6 and M7
  their minimum-width resistance at any width). On the extracted route the
  walker pins read 375.0 to 392.5 ps at SS, so the walkers' latest flops
  sit near 601 ps against the specification's 595 ps and the plan's 560 ps.
  On this wire no spacing or cell tried reached the 351 ps at the pins that
  the plan needs with the frozen walker.
- Run S's ECO (repair to -1.9 ps setup and +11.2 ps hold in its session)
  stopped in its detailed route on DRT-1231; the retry now reads the pin
  from the stage's log and the stage is being run again. Final database,
  flat timing and sign-off of run S are not done.

- The clock trunk on extraction: run R's routed trunk is about 40% slower
  than the estimate it was balanced on, so the latest flop is at 661.7 ps
  (limit 595, plan 560) and the walker pins part by 26.6 ps (plan 10). The
  trunk's estimate must be calibrated from this extraction and the trunk
  and the foot's taps rebalanced on it.
- The top's ECO: the scripted stage crashed in its detailed route on run
  R, so the routed top keeps -82 ps of setup at SS and -51 ps of hold at
  FF and 92 route violations. Its GDS was made without the ECO.
- The whole `signoff run` of the top on run R.
- The top's sign-off items of run M (slack, electrical, parasitics,
  routing, lvs, drc, ir, equiv, rtl): each is addressed in the flow or the
  RTL since, and none has been seen on a signed layout.
- The top's cell count (50,650 after run R's tree against 32,000
  planned), of which 6,888 are hold buffers. About 3,500 of them lie on
  scan hops inside one leaf cluster, where the repair's 15 ps margin over
  the constraints' 10 ps, not skew, sets them (`runs/top_place_5.rst`).
  The walker keeps its 15 ps margin, since its extraction took 11 ps of it.
- The top's mutants on a second draw (`--seed 2`): 26 of 30 (bar 26) and
  18 of 20. Its six survivors were read and simulated side by side with
  the plain top, and each is argued equivalent (`runs/mutants_seed2.rst`).
  The arguments are not formal proofs.
- The hand-off of the top (`make handoff`) has not been built from run R;
  the walker's part was built from walker v20.

## Building and testing

The test command, which CI runs on every landing, is

    make -j4 ci

It checks the lock, runs both benches with coverage and mutants, runs the
reference model's checks, takes the walker through global placement with
its flow gate and floorplan check, synthesizes the top, and runs
`signoff run --early` on each level.
A clean-clone dry run of commit c56a7c5 (later commits change records
only) with an empty HOME passed in 10 min 57 s at a lowered priority;
commit 3ba3195 took 28 min 54 s beside the top's detailed route on 14
threads. CI's
walker views are not re-timed, since they serve only the top's synthesis.

`make -k signoff` builds both levels from the sources to GDS, runs
`signoff run` on each, and then the project's own checks with their
bad-input cases, and `make handoff`. Stage times of walker v20 are in
`runs/walker_route_2.rst` (about 80 minutes from synthesis to its views on
eight threads). It has not been run end to end in one go, since the top's
detailed route and its drc take hours.

| target | what it does |
|---|---|
| `make ci` | the CI test command |
| `make model` | the reference model's fill and latency figures |
| `make gds-walker` | walker from synthesis to GDS and its views |
| `make gds-top` | the top from synthesis to GDS on the walker's views |
| `make signoff` | both levels to GDS, `signoff run` on each, own checks |
| `make -f flow/checks.mk checks` | scan shift, reset, SLVT, utilization, channels, flat timing |
| `make -f flow/checks.mk checks-fail` | each own check on its bad input |
| `make handoff` | both levels' GDS, LEF, netlist, Liberty, SPEF and SDC in `build/handoff` |

Tools needed: the `signoff` command (the project's sign-off), OpenROAD
flow scripts with the ASAP7 platform (`$FLOW_HOME`, `$PDK_ROOT`), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, SymbiYosys
with Yices (the stamp engine's proof), KLayout, ImageMagick (the pictures)
and Python 3 (standard library only).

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
