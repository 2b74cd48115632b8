Top detailed routing, run I, and global-route layer adjustments, run J
======================================================================

Run I's detailed route
----------------------

Run I's global route (``build/flow/huacho_rast_I``, see ``top_route_2.rst``)
was routed with ``make -f flow/top.mk top-route TOP_CORES=14`` on an idle
machine, from 00:22, with the routed walker's views and the flow of commit
2cd6887: the branches into walker clock pins at the default width, the
rest of the trunk at M4 0.12, M5 0.12, M6 0.16 and M7 0.16 um, and at most
20 passes. The 214 non-default rules went back on before the router. Pin
access took 4.6 minutes.

====== =========== ========= ==========================================
pass   violations  time      what was left
====== =========== ========= ==========================================
0      22,491      38 min    on M2 3,960 eolKeepOut, 3,042 Recheck, 1,824 shorts; on M3 1,459 spacing
1      4,096       61 min
2      3,099       51 min
3      516         34 min
4      170         25 min
5      131         19 min    18 Rect Only on M4, 52 spacing, 29 eolKeepOut, 13 shorts
====== =========== ========= ==========================================

Against run H (``top_route_2.rst``) the 24 Rect Only violations on M6 next
to the west walkers' clock pins are gone, so the default width on those
branches cured them. The other 18 Rect Only violations stand where run H
had its 12 on M4, three on each of six trunk nets, every one at the x of a
BUFx16f trunk buffer's pin column (129.07, 130.37 and 131.09 um) and 1 to 2
um from the buffer: ``clock_root``, ``net30272`` (root to the trunk's
first buffer), ``net30276`` (to the foot's first buffer),
``clock_trunk_upper_1``, ``clock_rows_4_7_1`` and ``clock_rows_4_7_2``.
Each marker is 0.024 um wide and 0.048 um tall, a vertical step on
horizontal M4, where the 0.12 um M4 wire of the trunk narrows to reach the
via down to the pin; M4 is a rect-only layer. In run H these markers did
not move for four passes. With them in place the router cannot reach zero,
so it would have run all 20 passes; passes 5 and 6 took 19 minutes each
with about 3 of the 14 threads busy, so the route would have ended after
08:00, later than this session could use it. It was stopped at 04:32 in
pass 6 (121 violations at 60% of the pass). The router writes nothing
before its last pass, so nothing of this route was kept; its log is
``build/logs/top_I_route.log`` on the build machine (not committed).

The detailed route put 518,000 of its 1,053,000 um of wire on M3 and
198,000 on M5, 34,000 on M7 (after pass 5). Global routing had shown the
same balance: M3 at 43.4% of its tracks, M5 at 22.9%, M7 at 6.1%, with the
platform's adjustment of 0.25 on every layer.

Changes for the next run
------------------------

- ``TOP_CLOCK_TRUNK_WIDTHS`` keeps M4 at its minimum width of 0.024 um
  (M5 0.12, M6 0.16 and M7 0.16 um as before). ``top_route.tcl`` applies
  the widths to the trunk's rule before detailed routing, so that run I's
  tree, made with 0.12 um on M4, routes with the new widths without a new
  tree.
- ``TOP_GRT_LAYER_ADJUSTMENTS`` (set in ``top_grt.tcl``): M2 0.45, M3 0.45,
  M4 0.2, M5 to M7 0.1, in place of 0.25 on all, so that the spine's long
  vertical nets climb from M3 to M5 and M7 and leave M2 and M3 to the pins.
- ``top_eco.tcl`` routes again every signal net that the detailed route's
  last report names, and takes the rule off a ruled one, and restarts its
  own detailed route when it stops on a pin without access (DRT-1231).

Run J and its variants: global routing with layer adjustments
--------------------------------------------------------------

Run J is run I's tree database (``4_cts.odb``) routed globally again with
``make -f flow/top.mk top-grt TOP_CORES=14`` and the adjustments M2 0.45,
M3 0.45, M4 0.2, M5 to M7 0.1 (``build/flow/huacho_rast_J``, 04:33 to
05:07). The global router needed all 30 of its extra passes and stopped
with 16 overflows (GRT-0116), so it wrote only ``5_1_grt-failed.odb``:

====== ========== ========== ========= ==========
layer  run I       run J      run I     run J
       demand      demand     usage     usage
====== ========== ========== ========= ==========
M2     231,231     173,297    14.61%    15.16%
M3     897,214     686,277    43.37%    48.63%
M4     203,989     248,616    12.83%    15.51%
M5     348,207     516,135    22.94%    30.07%
M6     95,147      113,833    9.75%     8.99%
M7     58,460      118,113    6.06%     9.44%
====== ========== ========== ========= ==========

The adjustments moved what they were meant to move: M3's demand fell by
24%, and M5's and M7's rose by half and doubled. Wire grew 1.2% (1,176,327
um against 1,162,437). The overflows lie in two places only: at x = 154 to
157 um, y = 35 to 45 um, where the spine's east edge meets the foot and the
east walker column (mostly horizontal, on the setup unit's and the intake's
nets), and at x = 106 um, y = 42 to 44 um, the west column's edge (a
capacity of 0 there). The horizontal layers lost capacity at a corner that
was already full, so the next two variants keep M2 and M4 near the
platform's 0.25 and take the extra capacity from M3 alone:

- run K: M2 0.25, M3 0.4, M4 0.25, M5 0.1, M6 0.15, M7 0.1;
- run L: M2 0.3, M3 0.4, M4 0.2, M5 to M7 0.1.

Both run side by side from the same tree database at 7 threads each (the
global router itself runs on one).

Both ended without overflow, in 23 and 22 minutes (build/flow/huacho_rast_K
and build/flow/huacho_rast_L):

====== ========== ========== ==========
layer  run I       run K      run L
       demand      demand     demand
====== ========== ========== ==========
M2     231,231     211,239    196,676
M3     897,214     719,804    714,668
M4     203,989     201,368    208,777
M5     348,207     462,894    462,670
M6     95,147      117,193    124,513
M7     58,460      113,277    115,759
wire   1,162,437   1,151,933  1,149,029 um
extra  18          12         11 passes to remove overflow
====== ========== ========== ==========

Run L takes 20% of the demand off M3 and 15% off M2 against run I, with
less wire, so its values are now the flow's (``TOP_GRT_LAYER_ADJUSTMENTS``
in the top's configuration). Its detailed route was started at 05:35 with
14 threads, the trunk's M4 at 0.024 um, to compare its first pass with run
I's; it cannot end in this session.

Run L's first pass against run I's, by the router's progress lines (run L
shared the machine with a CI dry run of 4 jobs from 05:36 to 06:04, so its
times are longer and are not compared):

========= =========== ===========
progress  run I       run L
========= =========== ===========
10%       2,448       2,079
20%       5,879       6,047
30%       6,005       6,140
40%       9,355       8,745
50%       10,038      9,371
60%       10,302      9,642
========= =========== ===========

At 60% of pass 0 run L has 6% fewer violations than run I. That is a small
gain; the route was stopped at 06:12 with the session, so neither its first
pass nor its convergence past the M4 steps is known.
