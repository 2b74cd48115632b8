Run M's whole sign-off run to a verdict, the changes it called for, and run N to global route
=============================================================================================

The build folder of the last session survived, with run M's GDS and the
routed walker's views. The session used it in two ways. Run M's whole
``signoff run`` was made again, this time to its end with drc, and the
changes that run M's sign-off and flat timing called for were made and
taken through a new top, run N, up to global route.

Run M, whole sign-off run to a verdict
--------------------------------------

``signoff run signoff/huacho_rast.toml -j 8 --record`` from 18:35 on run M
as it stands (flow of 0f8a7cd, RTL of 042cd5c), with nothing else changed.
Every check other than drc gave the figures of the last session's run
(``runs/top_route_5.rst``), except that structure now passes 7 of 7 under
its ``[[allow]]`` entries and rtl counts 950 differing registers against
949. The routing check ended 54 minutes into the run with the same 41 of
44 items failing. drc's 703 windows ran on eight workers from about 19:12
to 21:52, 4.4 windows a minute.

The run took 198 minutes, 18:35 to 21:53, and ended::

    SIGNOFF OPEN huacho_rast (not signed off): 20 passed; open: equiv, rtl,
    routing, ir, drc, lvs, parasitics, slack, electrical

Every failed item is on the pending list, so the verdict is OPEN and not
FAIL. drc held the GDS to the database (no wire, via, pin or cell
missing), ran the deck's 258 rules on 703 of the die's 3,515 windows of
10 um, and failed 20 rules that stock blocks never break, with 2,048
markers (1,688 of them in the foot, 121 in the spine's lowest 57 um and
239 higher in the spine), where the route's first pass left its shorts and
spacing violations:

============= ======= ================================================
rule          markers where the first markers lie (um)
============= ======= ================================================
M4.AUX.3      500     M4 may not bend; (151.64, 20.52) and beside it
V4.S.1-2-3    498     V4 spacing
M4.S.1        444     (151.50, 23.50) and beside it
M4.S.2        374     (155.62, 29.24) and beside it
M5.S.2        70      (154.52, 23.86), (151.16, 16.30)
V5.S.1-2-3    50
M6.AUX.3      21
V6.S.1-2-3    20
M5.AUX.3      15
V3.S.2        9
M6.S.1        8
nine more     39      M2, M3, M6, M7 and V3 spacing, width and area
============= ======= ================================================

A further 302,243 markers lie in 18 rules that stock blocks break too,
which the check does not judge.

Run M's worst setup path at SS (the same in sign-off and in flat timing)
runs inside the setup unit, from ``u_setup/first_rows[209]`` to
``u_setup/word[241]``. Its launch clock arrives at 617.6 ps and its
capture clock at 556.1 ps, so 61.5 ps of skew work against it, and its
1,090 ps of data path has slews up to 274 ps on the unfinished route's
wires. The worst hold path at FF is a scan hop from
``u_dispatch/launch_data_n[181]`` into ``u_setup/word[226]``, behind the
setup unit's clock gate.

Changes after run M
-------------------

The RTL is frozen at 042cd5c, and each change below cites the report that
needs it.

- ``rast_dispatch``'s ``count`` is a packed array (e2c06b1). Run M's
  ``rtl`` check paired 950 registers wrongly, because synthesis had made
  the unpacked array a memory and widened it from 16 words of 2 bits to 8
  of 4. Run N's synthesis names the flops ``count[0]`` to ``count[31]`` in
  the array's own order. The top bench (15 of 15), coverage (3 of 3) and
  mutants (2 of 2) pass on the change (``signoff run --only
  lock,design,bench,coverage,mutants``).
- The first walker of each column takes ``scan_in[3:0]`` or
  ``scan_in[7:4]`` in the RTL (e2c06b1), where run M's ``equiv`` and
  ``rtl`` checks found the RTL's tie against the layout's port. In run
  N's global-route database those eight pins take ``scan_in[3:0]`` and
  ``scan_in[7:4]`` through the input buffers that placement adds, and the
  scan swap's log names the same ports.
- The core starts three rows above the die's south edge, not one
  (4eeff83). Run M's 3.42% VSS drop lay along the core's first rail below
  the arm, from x = 37 to 229 um. The south pins' M5 shapes end 21 nm
  below that rail, and pdngen had left out the rail's via stacks to 42 of
  the 68 M5 VSS straps; the VDD rail one row up had all 68. Run N's
  floorplan has all 68 stacks on its first rail. Three rows rather than
  two keep the rows' orientation where the spine's rows meet the walkers.
- The scan stitch takes one clock branch at a time (2c3be41), described
  below.
- The flat timing script sets ``::clock_tree_built`` before it reads the
  SDC (63722ec). The SDC's port budgets count from ``at_mean_arrival``,
  which measures the tree only when that flag is set, so the script had
  timed every port against the ideal edge, about half a nanosecond ahead of
  the registers. It now also reports the worst register-to-register
  setup and hold.

Scan stitch by clock branch
---------------------------

Run M's tree repair inserted 10,834 hold buffers. On run M's tree database
every top scan flop's SI was traced back through its hold buffers to the
flop that drives it, and both flops were assigned the branch of the tree
that clocks them (a clock gate's own net, or the tap of a walker row or
of a foot band):

================================= ========== ============= ============= ==========
hops                              hops       hold buffers  buffers a hop  no buffer
================================= ========== ============= ============= ==========
run M, within one branch          4,270      1,038         0.24          3,335
run M, between branches           7,062      10,356        1.47          142
run N, within one branch          11,133     5,666         0.51          5,815
run N, between branches           206        153           0.74          83
================================= ========== ============= ============= ==========

Between branches, the launch and capture clocks part near the trunk, and
the 5% derates on the uncommon part of the 550 ps path, with the gates'
own delay cells, leave the hop short of the 15 ps margin. Each leg of a
chain now visits the branches in order of their mean position along the
leg and serpentines within each. The hops within a branch need more
buffers than run M's did (run M's hops within a branch were the pairs that
happened to lie side by side), but the total fell:

================================= ============= =============
figure                            run M         run N
================================= ============= =============
scan hop length, chains 8 and 9   16,130 um     35,619 um
hold endpoints before repair      8,801         6,440
hold buffers inserted             10,834        6,272
cells named as hold buffers       13,290        7,871
top cells after the tree          55,887        50,468
setup after the tree (SS)         -0.34 ps      +0.71 ps
hold after the tree               -18.28 ps     +13.34 ps
================================= ============= =============

Run N
-----

``build/flow/huacho_rast_N``: the RTL of e2c06b1 and the flow of 2c3be41,
on the routed walker's views (``build/flow/rast_walker/views``), so the
tree took the walker's insertion from the view (176.1 ps) without
``TOP_WALKER_INSERTION``. Each stage ran on 6 threads beside the sign-off
run:

================================= ========== ===========================================
stage                             wall       result
================================= ========== ===========================================
synthesis                         2.3 min    count flops named ``count[0]`` to ``[31]``
floorplan                         1.4 min    core from y = 0.81 um; 68 of 68 via stacks
placement                         23.5 min   -4.89 ps at SS, 40,060 cells
clock tree and repair             20.5 min   walker pins 372.9 to 375.9 ps, top registers
                                             539.2 to 575.6 ps; setup +0.71, hold +13.34
global route                      22.2 min   no overflow; M3 44.5%, 1,147,766 um
================================= ========== ===========================================

``signoff run --early`` on run N's global-route database passed its taps
(all 50,468 cells on a row with taps), exceptions, constrained and sdc
checks (5 of 5, in 1 min 48 s).

Global route carries about as much wire as run M's (1,143,692 um), since
the longer scan hops take back what the fewer hold buffers give. Its
timing report (-128 ps of setup, -72 ps of hold) is made without the
trunk's wide-wire rule, which global routing cannot carry on this build,
and is not read as the top's timing (the reason is in the flow's
configuration at ``SKIP_INCREMENTAL_REPAIR``).

To judge the routability of run N against run M, the router's pass 0
alone was run on run N's global route (``DETAILED_ROUTE_END_ITERATION=0``
on the command line, 6 threads beside the sign-off run, 89 minutes; run
M's took 55 minutes on 12 threads):

================================= ============= =============
after pass 0                      run M         run N
================================= ============= =============
violations                        19,360        21,104
shorts                            3,665         4,120
wire                              1,045,673 um  1,052,780 um
vias                              559,265       544,809
================================= ============= =============

The fewer hold buffers did not make the top easier to route: run N's pass
0 left 9% more violations, most of them on M2 to M4 as in run M. The
chains' longer hops (19,489 um more) are one candidate cause; it has not
been checked against the router's map, and a first pass's count also
moves with the placement. Run N's global route is
kept (``build/flow/N_5_1_grt_keep.odb`` beside the folder) as the start
of its full route.

Run O, a taller foot
--------------------

Run N's first routing pass left its violations on M2 to M4, and the
foot's height comes from its return wires alone (36.4 um, snapped to
43.2): the floorplan's area term counts only synthesized cells, not the
scan flops, tree and hold buffers that fill the foot later. Run O is run
N (same synthesis, flow of the commit that adds ``TOP_FOOT_HEIGHT``) with
``TOP_FOOT_HEIGHT=64.8`` in the environment, which the row grid snapped to
a foot of 69.12 um and a die of 363.3 x 969.8 um (2.7% more area). Each
stage ran on 12 threads on an otherwise idle machine:

================================= ============= ============= =============
figure                            run M         run N         run O
================================= ============= ============= =============
foot height                       43.2 um       43.2 um       69.12 um
setup after placement (SS)        -1.2 ps       -4.89 ps      -0.58 ps
cells placed                      40,126        40,060        40,664
walker clock pins                 375 to 377 ps 373 to 376 ps 402 to 404 ps
top registers after the tree      542 to 568 ps 539 to 576 ps 572 to 589 ps
setup, hold after the tree        -0.34, -18.3  +0.71, +13.3  -11.6, +13.5
hold buffers inserted             10,834        6,272         7,098
cells after the tree              55,887        50,468        51,270
global route usage, all layers    --            20.6%         17.2%
global route wire                 1,143,692 um  1,147,766 um  1,110,958 um
global router's run time          --            5.8 min       1.9 min
pass 0 violations                 19,360        21,104        15,554
pass 0 shorts                     3,665         4,120         2,814
pass 0 time                       55 min, 12    89 min, 6     32 min, 12
pass 0 wire                       1,045,673 um  1,052,780 um  1,018,833 um
================================= ============= ============= =============

The taller foot gave the router's first pass 26% fewer violations than
run N and 20% fewer than run M, in less time at the same thread count
as run M, and its global route needed a third of run N's time. The
longer trunk adds about 28 ps to every clock pin, so the top's registers
sit 572 to 589 ps from ``clk`` on placement parasitics, closer to the
595 ps limit. Run O's tree left -11.6 ps of setup. The foot height is not
yet the flow's: it takes the full route of run O (or of run N) to say
whether the fewer first-pass violations carry through to pass 4, and the
insertion limit has to be weighed against it.

Flat timing on run M
--------------------

``python3 scripts/flat_timing.py --jobs 2`` on run M's final netlists and
OpenRCX parasitics, 62 minutes. The flat figures now agree with sign-off
and with the top timed on the walker's views:

===================== ============ ============ ============ ============
figure                flat, SS     flat, FF     views, SS    views, FF
===================== ============ ============ ============ ============
worst setup (func)    -179.0 ps    -73.9 ps     -179.0 ps    -69.6 ps
worst hold (func)     -69.9 ps     -96.1 ps     -68.4 ps     -95.3 ps
register setup        -179.0 ps    172.1 ps     -179.0 ps    --
insertion             705.0 ps     531.0 ps     --           --
skew                  138.4 ps     121.5 ps     --           --
===================== ============ ============ ============ ============

Sign-off read -179.0 ps of setup at SS and -95.3 ps of hold at FF on the
same layout. The walker alone reads +9.1 ps of setup at SS and +6.7 ps of
hold at FF, sign-off's figures (-152.5 and -113.8 ps before the change).
The comparison of views with flat passes on the top's own endpoints in
both modes (within 6.2 ps) and fails on the worst setup into the walkers'
inputs, where the views are 20.8 ps more optimistic at SS and 12.9 ps at
FF (both paths have over 100 ps of slack). The walker's views hold its
internal clock and data delays as fixed arcs, without the 5% derates that
flat timing puts on them (5% of the tree's 232 ps at SS alone is 11.6 ps),
which is the likely cause; it has not been traced path by path. The
check ended with 19 failures: those four comparisons and the top's
negative slack, insertion and skew on run M's unfinished route.

In shift mode OpenSTA passes no edge through a clock gate whose enable is
held at 1, so the flat script's shift sessions leave the registers behind
clock gates untimed. Sign-off times them. The flat shift figures (hold
-36.9 ps at FF) therefore miss run M's worst shift hold, which is behind
the setup unit's gate (-95.3 ps by sign-off).

Not done, and next
------------------

- The full detailed route, ECO, GDS and whole sign-off run of run N or
  run O. Passes 0 to 4 took 2 h 48 min on 14 threads in run L, and run
  M's whole sign-off run 198 minutes, so route and sign-off need two
  sessions with the build folder kept (``build/flow/huacho_rast_N`` and
  ``build/flow/huacho_rast_O`` hold their global routes).
- The views' missing derates on the walker's internal delays (about 21 ps
  of optimism on setup into the walkers).
- The stitch's wire: run N's chains are 35,619 um of hops against 16,130,
  and its first routing pass is 9% worse than run M's. Ordering each
  branch's flops by the leaf clusters that the tree builds, rather than in
  bands across the leg, would shorten them; it has not been tried.
- Shift-mode flat timing of registers behind clock gates.
