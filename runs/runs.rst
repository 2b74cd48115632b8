Runs
====

One row for each run that decided something. Setup is at the slow corner
(SS, 0.63 V, 100 C) in functional mode. Up to placement it is read with
placement parasitics and ideal clocks, and hold there is for reference
only. From the clock tree on, clocks are propagated and hold is at the fast
corner. Final rows use OpenRCX parasitics. Cells are synthesized cells for
the walker up to placement and the cells of the database after it, and the
top's own cells (walkers, taps and end caps left out) for the top.

=========== ======= ================ ========= ========= ======== ========== ====== ======= ================ ===============
run         level   stage            WNS (ps)  TNS (ns)  hold     overflow   DRC    cells   area             record
=========== ======= ================ ========= ========= ======== ========== ====== ======= ================ ===============
model       block   cycle model      --        --        --       --         --     --      --               model.rst
walker 1    walker  detailed place   -218.8    -482.3    -11.1    0.099 (GP) --     54,552  113.1 x 113.4 um walker_place.rst
walker 2    walker  detailed place   -125.0    -219.9    -11.4    0.099 (GP) --     48,530  108.1 x 108.5 um walker_place.rst
walker 3    walker  detailed place   -22.4     -0.3      -11.2    0.100 (GP) --     70,100  120.5 x 120.4 um walker_place.rst
walker 4    walker  detailed place   -49.4     -2.5      -12.1    0.099 (GP) --     71,560  121.0 x 121.5 um walker_place.rst
walker v7   walker  detailed place   -25.7     -1.1      --       --         --     63,353  --               walker_rtl_timing.rst
walker v12  walker  detailed place   -28.4     -1.6      --       --         --     62,018  112.6 x 112.3 um walker_rtl_timing.rst
top A       top     global place     -338      -90.8     -7       --         --     --      --               top_place.rst
top C       top     detailed place   -372.4    -22.3     -7.4     0 (GR)     --     32,821  390.6 x 1017.4   top_place.rst
top C+      top     place repair     -244.2    -7.4      0.6      --         --     --      390.6 x 1017.4   top_place.rst
top D       top     global place     -9.7      -0.01     --       --         --     31,066  373.9 x 943.9    top_place_2.rst
walker v19  walker  detailed place   -40.8     -2.28     -11.2    0.100 (GP) --     56,253  107.4 x 112.3 um walker_route.rst
walker v19  walker  clock tree       +9.5      0         +13.3    --         --     61,430  107.4 x 112.3 um walker_route.rst
walker v19  walker  global route     +5.9      0         +14.4    0 (GR)     --     61,782  107.4 x 112.3 um walker_route.rst
walker v19  walker  final            +9.1      0         +4.0     --         0      61,782  107.4 x 112.3 um walker_route.rst
walker v19  walker  ECO, final       +9.1      0         +4.3     --         0      61,786  107.4 x 112.3 um walker_route.rst
top E       top     detailed place   +1.0      0         -7.3     0 (GR)     --     37,321  363.3 x 943.9    top_place_3.rst
top E       top     clock tree       -22.7     -0.14     -83.3    --         --     49,960  363.3 x 943.9    top_route.rst
top E       top     global route     +0.5      --        --       0 (GR)     --     --      363.3 x 943.9    top_route.rst
top F       top     detailed place   -852.7    -5.85     -8.6     0 (GR)     --     40,153  363.3 x 943.9    top_place_4.rst
top G       top     detailed place   -2.1      -0.004    -8.8     0 (GR)     --     40,139  363.3 x 943.9    top_place_4.rst
walker v19  walker  rebuild, final   +9.1      0         --       0 (GR)     0      61,786  107.4 x 112.3 um rebuild.rst
top H       top     detailed place   -4.3      --        --       --         --     --      363.3 x 943.9    top_clock.rst
top H       top     clock tree       -18.2     --        -33.7    --         --     52,219  363.3 x 943.9    top_clock.rst
top H       top     global route     --        --        --       0 (GR)     --     52,270  363.3 x 943.9    top_clock.rst
top H       top     detailed route   --        --        --       --         88     52,270  363.3 x 943.9    top_route_2.rst
top I       top     clock tree       -6.1      --        -4.4     --         --     55,142  363.3 x 943.9    top_route_2.rst
top I       top     global route     --        --        --       0 (GR)     --     55,142  363.3 x 943.9    top_route_2.rst
top I       top     detailed route   --        --        --       --         131    55,142  363.3 x 943.9    top_route_3.rst
top J       top     global route     --        --        --       16 (GR)    --     55,142  363.3 x 943.9    top_route_3.rst
top K       top     global route     --        --        --       0 (GR)     --     55,142  363.3 x 943.9    top_route_3.rst
top L       top     global route     --        --        --       0 (GR)     --     55,142  363.3 x 943.9    top_route_3.rst
top L       top     detailed route   --        --        --       --         98     55,142  363.3 x 943.9    top_route_4.rst
walker v19  walker  rebuild 2, final +9.1      0         +6.7     0 (GR)     0      61,786  107.4 x 112.3 um top_route_5.rst
top M       top     detailed place   -1.2      --        --       --         --     40,126  363.3 x 943.9    top_route_5.rst
top M       top     clock tree       -0.3      --        -18.3    --         --     55,887  363.3 x 943.9    top_route_5.rst
top M       top     global route     --        --        --       0 (GR)     --     55,887  363.3 x 943.9    top_route_5.rst
top M       top     detailed route   --        --        --       --         19,360 55,887  363.3 x 943.9    top_route_5.rst
top M       top     final            -179.0    -38.98    -95.3    --         19,360 55,887  363.3 x 943.9    top_route_5.rst
top N       top     detailed place   -4.9      --        --       --         --     40,060  363.3 x 943.9    top_route_6.rst
top N       top     clock tree       +0.7      --        +13.3    --         --     50,468  363.3 x 943.9    top_route_6.rst
top N       top     global route     --        --        --       0 (GR)     --     50,468  363.3 x 943.9    top_route_6.rst
top N       top     detailed route   --        --        --       --         21,104 50,468  363.3 x 943.9    top_route_6.rst
top O       top     detailed place   -0.6      --        --       --         --     40,664  363.3 x 969.8    top_route_6.rst
top O       top     clock tree       -11.6     --        +13.5    --         --     51,270  363.3 x 969.8    top_route_6.rst
top O       top     global route     --        --        --       0 (GR)     --     51,270  363.3 x 969.8    top_route_6.rst
top O       top     detailed route   --        --        --       --         15,554 51,270  363.3 x 969.8    top_route_6.rst
walker v20  walker  detailed place   --        --        --       --         --     59,480  115.6 x 112.3 um walker_route_2.rst
walker v20  walker  clock tree       +9.8      0         +14.7    --         --     63,414  115.6 x 112.3 um walker_route_2.rst
walker v20  walker  global route     +6.0      0         --       0 (GR)     --     --      115.6 x 112.3 um walker_route_2.rst
walker v20  walker  final            +6.9      0         +4.8     --         0      63,737  115.6 x 112.3 um walker_route_2.rst
top P       top     detailed place   -42.2     --        --       --         --     40,255  379.8 x 987.1    top_place_5.rst
top P       top     clock tree       -107.8    --        +14.3    --         --     --      379.8 x 987.1    top_place_5.rst
top Q       top     detailed place   -1.2      --        --       --         --     39,045  379.8 x 978.5    top_place_5.rst
top Q       top     clock tree       -2.7      --        +14.7    --         --     --      379.8 x 978.5    top_place_5.rst
top Q       top     global route     --        --        --       0 (GR)     --     --      379.8 x 978.5    top_place_5.rst
top R       top     detailed place   -16.2     --        --       --         --     40,437  379.8 x 987.1    top_route_7.rst
top R       top     clock tree       -28.8     --        +14.5    --         --     50,650  379.8 x 987.1    top_route_7.rst
top R       top     global route     --        --        --       0 (GR)     --     50,650  379.8 x 987.1    top_route_7.rst
top R       top     detailed route   --        --        --       --         92     50,650  379.8 x 987.1    top_route_7.rst
top R       top     final, no ECO    -82.2     -6.87     -52.8    --         92     50,650  379.8 x 987.1    top_route_7.rst
top S       top     clock tree       -27.2     --        -17.8    --         --     --      379.8 x 987.1    top_clock_3.rst
top S       top     global route     -19.9     --        +15.0    0 (GR)     --     --      379.8 x 987.1    top_clock_3.rst
top S       top     detailed route   -74.5     -0.84     +6.6     --         93     --      379.8 x 987.1    top_clock_3.rst
top T       top     detailed place   -16.2     --        --       --         --     --      379.8 x 987.1    top_route_8.rst
top T       top     clock tree       -27.2     --        -17.8    --         --     --      379.8 x 987.1    top_route_8.rst
top T       top     global route     -19.9     --        +15.0    0 (GR)     --     --      379.8 x 987.1    top_route_8.rst
top T       top     detailed route   -74.6     -0.84     +6.6     --         0      --      379.8 x 987.1    top_route_8.rst
top T       top     ECO, final       -27.7     -0.08     --       --         890    --      379.8 x 987.1    top_route_8.rst
top U       top     ECO 1, repair    -0.2      --        +9.2     --         --     --      379.8 x 987.1    top_route_9.rst
top U       top     ECO 1, route     -86.5     -1.62     -0.6     0 (GR)     2      --      379.8 x 987.1    top_route_9.rst
top U       top     ECO 1, swaps     -28.7     -0.03     -0.6     --         2      --      379.8 x 987.1    top_route_9.rst
top U       top     ECO 2, repair    +7.6      --        +10.1    --         --     --      379.8 x 987.1    top_route_9.rst
top V       top     ECO 2, route     -31.1     -0.13     +9.9     --         0      --      379.8 x 987.1    top_route_10.rst
top V       top     ECO 2, swaps     -31.1     -0.03     +9.9     --         0      --      379.8 x 987.1    top_route_10.rst
top V       top     sign-off         -31.1     -0.07     +9.9     --         0      --      379.8 x 987.1    top_route_10.rst
top W       top     ECO 3, repair    -0.1      --        +10.3    --         --     --      379.8 x 987.1    top_route_11.rst
top W       top     ECO 3, route     -30.4     -0.07     +10.2    --         0      --      379.8 x 987.1    top_route_11.rst
top W       top     ECO 3, swaps     +1.4      0         +10.2    --         0      --      379.8 x 987.1    top_route_11.rst
top W       top     sign-off         +1.4      0         +10.2    --         0      --      379.8 x 987.1    top_route_11.rst
top X       top     ECO 4, route     -13.7     -0.02     +9.0     --         0      --      379.8 x 987.1    top_route_11.rst
top X       top     ECO 4, swaps     -706.7    -0.71     +9.0     --         0      --      379.8 x 987.1    top_route_11.rst
top Y       top     detailed place   -16.2     --        --       --         --     --      379.8 x 987.1    top_route_12.rst
top Y       top     global route     -19.9     --        +15.0    0 (GR)     --     --      379.8 x 987.1    top_route_12.rst
top Y       top     detailed route   -74.6     -0.84     +6.6     --         0      --      379.8 x 987.1    top_route_12.rst
top Y       top     ECO 1, repair    -11.7     --        +10.0    --         --     --      379.8 x 987.1    top_route_12.rst
top Y       top     ECO 1, route     -98.3     -1.70     -0.7     --         1      --      379.8 x 987.1    top_route_12.rst
top Y       top     ECO 1, swaps     -62.2     -0.07     -0.7     --         1      --      379.8 x 987.1    top_route_12.rst
top Y       top     ECO 2, route     -60.6     --        +9.1     --         0      --      379.8 x 987.1    top_route_12.rst
top Y       top     ECO 3, repair    -51.3     --        +10.2    --         --     --      379.8 x 987.1    top_route_12.rst
top Y       top     final            -49.0     -0.05     +10.0    --         0      --      379.8 x 987.1    top_route_12.rst
top Z       top     detailed place   -2.8      --        --       --         --     --      379.8 x 987.1    top_route_13.rst
top Z       top     clock tree       -17.5     --        -18.7    --         --     --      379.8 x 987.1    top_route_13.rst
top Z       top     global route     -7.0      -0.01     +9.6     0 (GR)     --     --      379.8 x 987.1    top_route_13.rst
top Z       top     detailed route   -135.5    -5.67     -3.4     --         3      --      379.8 x 987.1    top_route_13.rst
top Z       top     ECO 1, repair    +25.1     0         +10.0    --         --     --      379.8 x 987.1    top_route_13.rst
top Z       top     ECO 1, route     -101.5    -1.79     -1.2     --         0      --      379.8 x 987.1    top_route_13.rst
top Z       top     ECO 1, swaps     -13.5     -0.02     -1.2     --         0      --      379.8 x 987.1    top_route_13.rst
top Z       top     ECO 2, repair    +4.7      0         +10.0    --         --     --      379.8 x 987.1    top_route_13.rst
top Z       top     ECO 2, route     -39.1     -0.18     -16.9    --         0      --      379.8 x 987.1    top_route_13.rst
top Z       top     ECO 3, repair    +25.1     0         +10.1    --         --     --      379.8 x 987.1    top_route_13.rst
=========== ======= ================ ========= ========= ======== ========== ====== ======= ================ ===============

GP is the global placer's final overflow, GR the global router's. The
walker runs 1 to 4 were made with ``make -f flow/flow.mk walker-place`` and
the later walker runs with the same target in their own folders. Walker v19
is the RTL of commit 042cd5c taken to GDS with the flow of commit 5871923,
one make target a stage. The top runs were made with
``make -f flow/top.mk top-place`` and its later stage targets. Top E has no
scan flops of its own, top F adds them (the flow of commit d87fe3c), and top G
gates the column scan ends at the foot (the flow of the commit that records it).
The walker rebuild repeats walker v19 on a new machine. Top H is run G's
placement with the wide clock trunk of commit 0acd12d and global routing
without incremental repair (commit a50205f); its global-route row has no
timing, since repair there was switched off. Its detailed-route row gives the
violations after the router's pass 8, when the route was stopped as not
converging (36 of them Rect Only on wide clock wires). Top I is run H's placement
with the tree of commit 16a0d79 (branches into walker clock pins at the
default width) balanced on the routed walker's views; its cells are counted
without taps and end caps, which gives 51,921 for run H's tree. Run I's
detailed-route row gives the violations after pass 5; the route was stopped
in pass 6, since 18 Rect Only violations on M4 trunk wires could not move
and its 20 passes would not have ended in the session. Top J routes run I's
tree globally again with layer adjustments of 0.45 on M2 and M3 (commit
of its record); it failed with 16 overflows. Top K and top L keep M2 and M4
near 0.25 and take 0.4 off M3; both route without overflow, and run L's
values became the flow's. Run L's detailed-route row gives the violations
after pass 4 (none of them Rect Only); its pass 5 ran mostly on one thread for 2 h 48 min
and left 40, and its pass 6 ended with the session. The second walker rebuild and top M
were made on another new machine (``runs/top_route_5.rst``): top M is run
L's flow with the tree's hold repair allowed more buffers, routed with the
router's pass 0 only, and its final row gives sign-off's figures on that
route (setup at SS, hold at FF). Top N (``runs/top_route_6.rst``) is the RTL of e2c06b1
with the flow of 2c3be41: the packed credit count, the column-start scan
inputs in the RTL, the core three rows above the south edge, and the scan
chains stitched one clock branch at a time. Its detailed-route row, like
run M's, gives the violations after the router's pass 0 alone. Top O is
run N with the foot raised from 43.2 to 69.12 um (``TOP_FOOT_HEIGHT``, flow
of commit 811c222), also routed with pass 0 alone.
Walker v20 (``runs/walker_route_2.rst``) is the RTL of commit 54e83d5 (the
stamp engine without its dead terms) in an outline sized for 58% on the
final walker, flow of commit 972d9b3; its cells include taps, as
``check-util`` counts them, and its final row gives sign-off's figures.
Tops P and Q (``runs/top_place_5.rst``) try the foot sized by its crossing
wires and cells and the units fenced by the data flow, on walker views
written from v20's clock tree; run P's tree has the old trunk. Top R
(``runs/top_route_7.rst``) is the flow of commit 99c13dd on v20's routed
views with the trunk of commit b1951da; its global-route row is the one
with the clock layers at M6 and M7 (commit cc243f9). Its detailed-route row gives the
violations after pass 4, and its final row the flat timing of the routed
top without the ECO, which crashed (setup at SS, hold at FF).
Top S (``runs/top_clock_3.rst``) is run R's placed top with the trunk on
the calibrated estimate (commit 0849cac); its detailed-route row gives
setup and hold on the extracted route before the ECO, and its cell counts
were not read.
Top T (``runs/top_route_8.rst``) is run S's flow with the grid held
0.16 um off the walkers (commit b97b3b5), rebuilt from the committed files
on a new machine with the walker. Its detailed-route row gives setup and
hold on the extracted route before the ECO; its ECO row gives the final
report of the ECO's database, whose re-route left 890 violations, so run
T's final database is the route without the ECO.

Top U carries run T's route on through the two-round ECO of ``make -f
flow/top.mk top-eco`` (7 threads). Its repair rows give timing on the
extraction of the route before them, with the repair's new nets unwired;
its route row the extraction of round 1's whole re-route; its swap row the
same after threshold-voltage swaps, which move no cell. Round 2's
incremental route stopped twice on pins without access points.
Top V (``runs/top_route_10.rst``) is round 2 again, its whole top routed
on the kept guides (commit 33534e0, 14 threads); its sign-off row is
``signoff run`` without drc, whose TNS counts ten endpoints.
Tops W and X (``runs/top_route_11.rst``) are ECO rounds 3 and 4 on run V,
sizing only, with the port budgets read again on each stage's extraction
(commits acf34c7 and 8d5d74b, 14 threads). Run W is the final top; its
sign-off row is ``signoff run`` without drc, with slack read again alone.
Top Y (``runs/top_route_12.rst``) is both levels rebuilt from commit
7fad7f8 on a new machine, with ECO round 1 on 14 threads. It repeats run
T to its detailed route; round 1 now bounds useful skew at 588 ps, and
the final top misses setup at ``u_intake/tri_ready`` by 49.0 ps.
