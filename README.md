# Huacho-RAST

Huacho-RAST is the fine rasterizer of a mid-range GPU, built as one hard
macro on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). It takes triangles from the
setup unit as edge equations on a 384-bit link, steps a 2x2-pixel stamp over
every covered quad in sixteen hardened walkers (`rast_walker`), and returns
each quad with a 32-bit sample mask on eight 144-bit ports, one per shader
core. The top level (`huacho_rast`) holds the intake, setup, dispatch, the
broadcast launch, the spine return and the port registers. It has no SRAMs.

| routed walker v20 | top, run W, final database | top, run R placed (walkers blue, notch orange; run T's placement is the same) |
|---|---|---|
| ![Routed walker](doc/rast_walker_route.png) | ![Routed top level, run W](doc/huacho_rast_route.png) | ![Top level of run R after placement](doc/huacho_rast_r_place.png) |

**Status.** Not signed off. The walker (v20, `runs/walker_route_2.rst`)
is 115.6 x 112.3 um, 12,986 um2 against its goal of 13,300 um2, 57.77% of
its core on the final layout. It was rebuilt from the committed files on a
new machine with identical figures, and its whole `signoff run` ends
SIGNOFF PASS (28 checks, `runs/rebuild.rst`). Its views agree with its
extracted netlist within 7.7 ps at SS (`runs/walker_views_2.rst`).

The top was rebuilt on it as run T (`runs/top_route_8.rst`, flow of
commit b97b3b5), whose detailed route ends at 0 violations. The ECO then
carries run T's route on in three rounds, each ending with
threshold-voltage swaps that move no cell: round 1 repairs on the
extraction and routes the whole top again (run U, `runs/top_route_9.rst`),
round 2 repairs on that route's extraction and routes the whole top again
on the kept guides (run V, `runs/top_route_10.rst`), and round 3 repairs
setup by sizing alone, so that every net keeps its extraction, with the
port budgets read again on the extraction as sign-off reads them (run W,
`runs/top_route_11.rst`). Run W's route ends at 0 violations, and on its
extraction the flow reads setup +1.4 ps at SS, hold +10.2 ps at FF and
three pins over the slew limit. Its `signoff run` without drc passes 26
checks, slack (setup +1.4 ps at SS, hold +10.2 ps at FF), routing and lvs
among them, and leaves electrical (the three slew pins) and parasitics
(the abutted walker joins, a `tool:` row) open; routing and slack were read
again alone after the first run's routing check was killed for memory.
`signoff run --only drc -j 8` on run W's GDS (68 min) passes: no marker
beyond the rules that stock blocks break, on 753 of 3,762 windows. So
every check of the top's sign-off now passes on run W except the two on
the pending list, though across three runs rather than one. Flat timing
of run W puts the latest flop at 602.1 ps at SS against the
specification's 595 ps.

Run W's database was lost with its machine, and the committed flow does
not rebuild it. Both levels were rebuilt from commit 7fad7f8 as run Y
(`runs/top_route_12.rst`): the walker again signs off (SIGNOFF PASS, 28
checks) and the top repeats run T to its clean route, but ECO round 1 now
bounds useful skew at 588 ps, a change made after run U, so
`u_intake/tri_ready` gets no clock delay and the final top misses setup
there by 49.0 ps at SS (hold +10.0 ps at FF, 4 slew pins, in the flow's
own reports). The top's `signoff run` was not run on run Y.

Commit 1cd9058 takes the tile arithmetic off that path: dispatch finds
the tile hits from the record's box and the scissor and registers them as
setup's first stage loads the triangle, which a SAT proof holds to the
hits of the clipped box (`make binning-proof`). Both levels were rebuilt
from it as run Z (`runs/top_route_13.rst`). The walker signs off again
(SIGNOFF PASS, 28 checks). The top places at -2.8 ps (run Y -16.2),
routes globally at -7.0 ps with no overflow (run Y -19.9), and ECO round 1
reads +25.1 ps on its extraction after repair (run Y -11.7). Round 2's route reads setup -2.3 ps at SS and hold -16.9 ps at FF, and
round 3's repair +25.1 ps and +10.1 ps on the extracted wires of unchanged
nets. Round 3's route, the final top and the top's `signoff run` were not
reached in this build. So the top is not yet closed on the committed flow.
Every miss stands in `signoff/pending`. Figures come from the runs named
in `runs/runs.rst` and the records beside them; those for run V
are of the flow of commit 33534e0, those for run W of commit acf34c7 and
those for run Y of commit 7fad7f8 (round 1 on 14 threads), and those for
run Z of commit 1cd9058.

## Targets and results

| target | limit | measured | run | state |
|---|---|---|---|---|
| fill throughput | at least 60 pixels per clock | 60.85 on squares cut from top-right to bottom-left (top bench `test=fill`); model 62.46 cut from top-left to bottom-right, 60.85 cut the other way | bench at 74a6712; model by `make model`, `runs/model.rst` | met |
| walker latency | at most 10 cycles | 9 (walker bench) | bench at 74a6712 | met |
| walker, whole `signoff run` | SIGNOFF PASS | 28 checks passed on walker v20 rebuilt on a new machine (setup +6.9 ps, hold +4.8 ps, 13.86 mW, die-area goal met, record within 2%), and again on run Z's build of commit 1cd9058 | `signoff run signoff/rast_walker.toml -j 6`, `runs/rebuild.rst`; `make signoff-walker`, `runs/top_route_13.rst` | met |
| walker clock insertion, skew (SS) | 350 ps, 80 ps | 232.5 ps, 23.0 ps (52.8 ps with derates), with the func constraints' 29 ps clock driver | walker v20, `runs/walker_route_2.rst` | met |
| walker cells | planned 52,000 | 56,798 synthesized, 63,737 final (with taps) | walker v20 | over the plan |
| walker utilization | 58% on the final walker (57.5 to 58.5%) | 57.77% (`make -f flow/checks.mk check-util`) | walker v20 | met |
| SLVT share | at most 32% of cells | walker v20 20.0%; top 21.7% on run W's final database (19.7% on run T) | `check-vt` on run W | met |
| top placed setup at SS | within 5% of the period | -16.2 ps (run R, on views with derated checks); -1.2 ps (run Q) | `runs/top_route_7.rst`, `runs/top_place_5.rst` | met |
| top global route overflow | none | 0 (run R after its tree, 15.58% usage; runs N, O, Q) | `runs/top_route_7.rst` | met |
| top detailed route | 0 violations | run W, the ECO's third whole re-route on the kept guides: 0 after pass 4 (14,177, 1,473, 695, 7, 0); run T's first route 0 after pass 4 | `runs/top_route_11.rst` | met |
| top cells | planned 32,000 | run R: 40,437 placed with scan, 50,650 after the tree (6,888 hold buffers) | top R, `runs/top_route_7.rst` | over |
| clock insertion to any flop | 595 ps (plan: 560 ps flat, extracted) | run W final, flat: 602.1 ps at SS (`u_intake/tri_ready`, behind run U's two useful-skew cells); run U: 446.2 ps at FF (`runs/top_route_9.rst`); walker pins 375.1 to 392.4 ps at SS on run T's trunk | `check-flat` on run W, `runs/top_route_11.rst` | missed |
| block-wide skew | 100 ps (plan: 80 ps) | run W final, flat: 67.2 ps at SS; run U: 57.0 ps at FF (`runs/top_route_9.rst`) | `check-flat` on run W | met |
| top setup and hold | signoff `slack` | run W: setup +1.4 ps at SS, hold +10.2 ps at FF, both modes, every corner (slack's items pass; run T -74.6 ps); run Y (commit 7fad7f8): -49.0 ps at SS at `u_intake/tri_ready` in its final report; run Z (commit 1cd9058): round 2's route -2.3 ps at SS, hold -16.9 ps at FF, round 3 not finished | `signoff run` on run W, `runs/top_route_11.rst`; final report of run Y, `runs/top_route_12.rst`; run Z, `runs/top_route_13.rst` | missed by the committed flow |
| walker Liberty views against extraction | within 10 ps | 7.7 ps at SS, 3.8 at TT, 1.6 at FF on 3,176 port paths each, early and late, both sides under the top's derates | `make -f flow/flow.mk walker-views-check` on walker v20, `runs/walker_views_2.rst` | met |
| mutants, default draw | 85% of 30, 70% of 20 | walker 30/30 and 20/20; top 29/30 and 19/20 | signoff `--only mutants` at 54e83d5 | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | signoff `--only coverage` at 54e83d5 | met |
| scan chains shift intact | own check | walker v20: 4 chains of 1,168 and 1,169 flops; top, run T's final netlists: 10 chains of 5,711 to 9,352 flops, 28,058 cycles | `check-scan-walker`, `check-scan-top` on run T | met |
| channels | at most 10 um | 2.16 um widest, columns abutted | `check-channels` on run W | met |
| control outputs known after reset | own check (Icarus, four-state) | every control output known at both levels | `runs/checks.rst` | met |
| stamp engine after the post-freeze change | own check | matches the frozen engine from reset, proven by k-induction | `make -f flow/checks.mk check-step-equiv` at bf9f030 | met |
| whole `signoff run`, top | signoff | run W without drc: 24 checks passed (lvs, ir, equiv, rtl, clocks, sdc, gatesim, power, goals among them), routing and slack pass, read again alone; open: electrical (3 slew pins at SS, worst 0.371 ns), parasitics (4,984 nets of abutted walker pins, `tool:` row, `check-joins` stands in); drc alone on run W's GDS: 0 markers beyond the stock rules (753 of 3,762 windows) | `signoff run signoff/huacho_rast.toml --only function,logic,layout,timing,project,lvs --record`, `runs/top_route_11.rst` | open |
| flat timing across the hierarchy | own check | run W final: every one of 86,191 flops clocked; register-to-register setup +1.4 ps at SS and hold +10.2 ps at FF match the views; insertion 602.1 ps at SS fails, and setup -9.3 ps on `quad_ready[5]` fails because the flat scope takes the port delays' reference from a mean that includes the walkers' flops; views against flat off by more than 10 ps on port paths and on `scan_en` in shift (`runs/views_flat_V.rst`) | `check-flat` on run W | failing |

Every miss of either level's sign-off runs stands in `signoff/pending` with
its figure. The walker is over its planned cell count because the 47-bit
step engine and the 96 sample tests, mapped for delay to close 1.0 GHz at
SS, are larger than planned. Sixteen walkers are kept, since twelve cannot
reach the fill goal (Design review, S3), so the block is about
1.0 million cells rather than the 430,000 of the requirements.

## What is open

Run W (`runs/top_route_11.rst`) is the last top whose `signoff run` was
read. Without drc it left electrical and parasitics open, and drc, run
alone on its GDS, passed. Its database is lost and `make gds-top` no
longer makes it: the flow now gives run Z (`runs/top_route_13.rst`).

- Setup and hold on the committed flow: run Z's round 2 route misses
  setup by 2.3 ps at SS and hold by 16.9 ps at FF (into
  `walker[8].u_walker/bcast_in_data[298]`), and round 3 had repaired both
  on the extraction (+25.1 ps, +10.1 ps) when the build stopped, before its
  route. Run Y's failing path (`u_intake/tri_ready`, -49.0 ps) is no
  longer among the worst. Round 1's re-route lost 125 ps on the quad
  returns from the upper rows into the lane FIFOs of ports 6 and 7 (811 ps
  from `walker[7].u_spine/return_data[12]` through eight spine repeaters),
  and those paths are what rounds 2 and 3 repair.

- Slew: 3 pins over 0.32 ns at SS on run W (worst `place24936/A`
  0.371 ns), each behind a BUFx2 repeater that rounds 2 and 3 inserted.
  A fourth round (`make -f flow/top.mk top-eco-slew`, run X) sized the
  three repeaters and cleared them on its extraction, but its whole
  re-route put `u_intake/tri_ready` at -8.0 ps, so the build ends with
  round 3. `make -f flow/top.mk top-eco-slew-incremental` routes only
  the resized drivers' nets again, but on the routed walker its route left
  12 violations, and it has not been run on a top (`runs/top_route_12.rst`).
- Parasitics (`tool:` row): the 4,984 nets between abutted walker pins
  (14 joins of 356 pins) carry no wire, as the specification's stacking
  asks, so the extraction writes nothing for them and sign-off counts them
  as nets without parasitics. `make -f flow/checks.mk check-joins` stands
  in: on run W every one of the 4,984 loaded nets without a wire is such a
  join (it fails when one walker moves 0.27 um).
- Clock insertion: flat timing of run W puts the latest flop at 602.1 ps
  at SS (specification 595 ps, plan 560 ps), `u_intake/tri_ready`, which
  run U's two useful-skew cells moved 26.3 ps later. That path has +1.4 ps
  of setup with them. The walker pins lie at 375.1 to 392.4 ps at SS on
  run T's trunk; three trunks (runs R, S, T) missed the plan's 351 ps at
  the pins.
- Resuming: run Z's build folder holds stamps for every walker stage, the
  walker's `signoff run` and the top up to ECO round 2, so a kept folder
  resumes `make signoff` at round 3 (`top-eco-sizing`).
- Flat timing: register-to-register paths match the views, but with the
  walkers as netlists the port delays count from a reference register
  chosen over a mean that includes the walkers' flops (18.4 ps later at
  SS on run V), so on run W `quad_ready[5]`'s path reads -9.3 ps flat
  against +8.6 ps on the views, and views and flat differ by up to 23.2 ps
  on port paths (20.5 ps on run V). In shift mode the constraints hold
  the walkers' `scan_en`, and the view's `scan_en` arc is set by the
  flops' SE pins (+213.5 ps on run V)
  (`runs/views_flat_V.rst`). Both fixes have now landed: the flat scope
  takes its reference among the top's own flops, and the views carry the
  clock gate's `scan_en` checks as tables over the pin's transition, which
  `walker-views-check` times the same way (`runs/walker_views_2.rst`).
  Flat timing has not been run on a routed top with them.
- The top's cell count (50,650 after the tree against 32,000 planned), of
  which about 6,900 are hold buffers, mostly on scan hops inside one leaf
  cluster (`runs/top_place_5.rst`).
- The top's mutants on a second draw (`--seed 2`): 26 of 30 (bar 26) and
  18 of 20. Its six survivors were read and simulated side by side with
  the plain top, and each is argued equivalent (`runs/mutants_seed2.rst`).
  The arguments are not formal proofs.
- Reset was last checked on run T. On run W the SLVT share (21.7%), the
  channels (2.16 um) and the joins pass, and `make handoff` builds both
  levels' files from it into `build/handoff` (the top's LEF check passes:
  15 layers blocked over the arm and foot, the notch free). The views in
  it still carry the `scan_en` arc above.

## Building and testing

The test command, which CI runs on every landing, is

    make -j4 ci

It checks the lock, runs both benches with coverage and mutants, runs the
reference model's checks and the binning proof, takes the walker through global placement with
its flow gate and floorplan check, synthesizes the top, and runs
`signoff run --early` on each level.
A clean-clone dry run of commit 680d32f with an empty HOME passed in
30 min at a lowered priority beside the top's detailed route on 14 threads,
and one of commit 1cd9058 in 12 min 21 s beside the walker's flow. CI's walker views are not re-timed, since
they serve only the top's synthesis.

`make -k signoff` builds both levels from the sources to GDS, runs
`signoff run` on each, and then the project's own checks with their
bad-input cases, and `make handoff`. Stage times of walker v20 are in
`runs/walker_route_2.rst` (about 80 minutes from synthesis to its views on
eight threads). The top's stages took about 40 minutes to its global
route on eight threads and 41 minutes for its detailed route on 14. ECO
round 1's re-route took 68 minutes on seven threads, and rounds 2 and 3
took 40 and 46 minutes from start to end on 14. Run Y, from a clean
build folder, took 72 minutes for `make gds-walker` on eight threads, 10
for the walker's `signoff run` beside the top's placement, and 3 h 36 min
for the top to its GDS with round 1 on 14 threads (`runs/top_route_12.rst`).
Run Z took 89 minutes for `make gds-walker` beside the benches, and the
top 3 h 34 min from synthesis to the end of round 2, of which round 1's
re-route took 52 minutes and its first route 46 (`runs/top_route_13.rst`).
It has not been run end to end in one go, since with the top's `signoff
run` and the checks it takes longer than one session; the stage stamps
below let it resume.

### Resuming make signoff

`make signoff` runs as a chain of stages, one session each: nine for the
walker from synthesis to its views, ten for the top from synthesis to
GDS, the two `signoff run`s and three groups of own checks. The commands,
ORFS targets and thread counts are those of the flow before the stamps,
and each stage's command, inputs and outputs are listed in
`flow/stages.toml`. A stage's key is a SHA-256 over its command line with
its thread count, the content of every file it reads (its RTL,
constraints, configuration, hooks and make file, and the ORFS scripts and
ASAP7 platform), the tool versions and the key of the stage before it.
The stamp machinery (`flow/stages.py`, `flow/stages.toml`) and the top
Makefile are left out of every key, and paths are taken from the
checkout's root, so two checkouts of the same files give the same keys.

When `build/stamps/STAGE` holds the present key and the stage's outputs
exist, the stage is skipped with a line such as
`stage walker-synth: inputs unchanged (key 1f12820291a5), kept`, and its
outputs get the current time, so that ORFS does not rebuild them from the
dates of a fresh checkout. Otherwise its outputs are deleted, the stamps
of every later stage are removed, and the stage runs. Its stamp is written
only when the command succeeds and its outputs are there. A sign-off
stage is also rerun when its `report.json` is no longer the one that was
stamped, since CI writes to the same folder. The hand-off is not stamped
and runs every time, because its MANIFEST names the checkout's commit.
Each decision is appended to `build/stamps/record.log`, and the record of
a resumed run names its first stage that ran from there. `make stages`
shows where the next run would start and why.

A build folder made by the flow without stamps (up to commit 7fad7f8) is
taken over with `make adopt-stamps`, which stamps every stage of both
levels from the outputs it finds, and writes nothing when any output is
missing. The keys come from the files of the checkout it runs in, so
adoption is only valid from a checkout of exactly the inputs that the
folder was built from. Adopt first and change the checkout afterwards,
and the stages whose inputs changed will run again.
`flow/stages.py --root DIR` reads the inputs of another checkout.
`make stages-forged-fails` shows that a stamp with an altered key does not
keep its stage.

| target | what it does |
|---|---|
| `make ci` | the CI test command |
| `make model` | the reference model's fill and latency figures |
| `make gds-walker` | walker from synthesis to GDS and its views |
| `make gds-top` | the top from synthesis to GDS on the walker's views, with ECO rounds 1 to 3 |
| `make signoff` | both levels to GDS, `signoff run` on each, own checks, resumed by the stage stamps |
| `make stages` | where the next `make signoff` would start, stage by stage |
| `make adopt-stamps` | stamps for a folder that the flow built without them, from the same inputs |
| `make binning-proof` | SAT proof of dispatch's tile hits against the clipped box (`binning-proof-fails`: its bad input) |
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
