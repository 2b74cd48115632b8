Top detailed routing, run L
===========================

Run L's global route (``build/flow/huacho_rast_L``, see ``top_route_3.rst``:
run I's tree database, ``TOP_GRT_LAYER_ADJUSTMENTS`` M2 0.3, M3 0.4, M4
0.2, M5 to M7 0.1, no overflow) was routed with::

    make -f flow/top.mk top-route TOP_WORK=$PWD/build/flow/huacho_rast_L TOP_CORES=14 \
      DETAILED_ROUTE_END_ITERATION=6 SKIP_ANTENNA_REPAIR_POST_DRT=1

from 06:35 on an idle machine, with the flow of commit d64f919 and the two
settings on the command line that commit 64462b1 then made the top's
configuration: at most six passes, and antenna repair left to the ECO
stage. The trunk's rule had M4 at 0.024 um (``FLW-0796 Trunk rule widths:
M4 0.024 M5 0.12 M6 0.16 M7 0.16``). Pin access took 3.4 minutes.

The machine was shared twice: from 07:18 to 07:50 (pass 1) with a
``signoff run --only design,bench,coverage,mutants,size -j 2`` of the top,
and from 10:12 to 10:32 (pass 5) with a CI dry run of 4 jobs; during pass 1
the router kept about 11 of its 14 threads busy.

====== ============ ========= ============ ========= ==================================================
pass   run I        run I     run L        run L     what run L left
       violations   time      violations   time
====== ============ ========= ============ ========= ==================================================
0      22,491       38 min    20,496       37 min    M2 3,261 eolKeepOut, 3,004 Recheck, 1,354 shorts; 85 Rect Only on M5 to M7
1      4,096        61 min    3,028        57 min    no Rect Only on M4; 4 on M5, 4 on M7
2      3,099        51 min    1,983        33 min    4 Rect Only on M5
3      516          34 min    278          24 min    no Rect Only on any layer
4      170          25 min    98           17 min    34 spacing, 31 eolKeepOut, 8 shorts, 6 cut spacing
5      131          19 min    40           168 min   11 eolKeepOut, 10 spacing, 8 Recheck, 2 shorts, 4 cut spacing
====== ============ ========= ============ ========= ==================================================

With M4 at its minimum width the trunk's Rect Only steps are gone: run I
kept 18 on M4 from pass 1 to pass 5, run L had none on M4 after pass 1 and
none on any layer after pass 3. The layer adjustments moved wire off M3:
after pass 4 run L has 416,547 um on M3 (run I 518,000 after pass 5),
260,404 on M5 (198,000) and 66,310 on M7 (34,000), 1,044,547 um in all. Each
pass left fewer violations than run I's and took less time; passes 0 to 4
took 2 h 48 min against 3 h 29 min.

Pass 5, the router's first "guides tiles" pass, reached 60% with 87
violations after 24 minutes (10:05) and then ran on one thread, the other
13 idle, until 12:15: it ended with 40 violations after 2 h 48 min. The
router then began a pass 6 (given ``-droute_end_iter 6``, it runs passes 0
to 6), which the session's end stopped, so again no routed top was written
(the router writes its database only after its last pass). Passes 0 to 4
are what run L shows: with the trunk's M4 at minimum width and the new
layer adjustments, the top routes to 98 violations in under three hours.

Sign-off checks on run L's synthesized netlist
----------------------------------------------

Beside pass 1, ``signoff run signoff/huacho_rast.toml --only
design,bench,coverage,mutants,size -j 2 -D top_results=<run L's results>
--out build/signoff/top_L_rtl`` (a partial run, not a sign-off) passed all
five: design 14 of 14 items, bench 15 of 15 (60.85 pixels a clock, 17,366
cycles), coverage 100% of 486 lines and 197 branches, mutants 27 of 30 and
18 of 20 in control logic (90% each), size 28,786 cells against at most
48,000 (32,000 planned, buffers and ties aside). Mutants took 29 minutes,
bench 17 and coverage 19.

Changes for the next run
------------------------

- ``DETAILED_ROUTE_END_ITERATION`` = 4: the route stops after pass 4,
  which run L reached in 2 h 48 min with 98 violations; at a fixed thread
  count the router repeats its passes, so the same run with 14 threads
  should end there. What remains goes to the ECO stage, which routes the
  named nets again.
- ``TOP_ECO_ROUTE_PASSES`` = 4 for the same reason, for the ECO's detailed
  route and for the one after its antenna repair.
- With the route at about three hours, the next session's order is: route,
  then GDS straight from the route and the whole ``signoff run`` of the
  top, with the ECO stage on a copy of the routed folder beside them.
