Top detailed routing and the ECO stage
======================================

Run H's global route (``build/flow/huacho_rast_fast``, no repair after
global routing, see ``top_clock.rst``) was routed again with
``make -f flow/top.mk top-route TOP_CORES=12`` on a machine that was
otherwise idle at the start. It started at 18:25, with the walker views
from the walker's tree database (the LEF is the same as the routed
walker's). The 222 non-default rules went back on before the router.

Detailed routing
----------------

Pin access took 4.5 minutes. The passes gave these counts, the first one
exactly as in the run of the previous day at 10 threads:

====== =========== ========= ==========================================
pass   violations  time      what was left
====== =========== ========= ==========================================
0      22,975      51 min    eolKeepOut and shorts on M2, spacing on M3
1      4,152       67 min
2      3,361       42 min
3      644         36 min
4      282         21 min
5      157         12 min    36 Rect Only on M4 and M6
6      101         11 min    36 Rect Only on M4 and M6
7      95          12 min    36 Rect Only on M4 and M6
8      88          23 min    36 Rect Only on M4 and M6
====== =========== ========= ==========================================

The first passes kept about 10 of the 12 threads busy (cpu time against
elapsed time), the later ones about 3. From pass 5 on, 36 of the
violations are Rect Only, on M4 and M6 only, and their count does not move.
The report after pass 5 (``5_route_drc.rpt-5.rpt``) puts 24 of them on the
eight wide row branches ``clock_rows_N_N_1`` (N = 0 to 7), three each, at
x = 107.36 to 107.43 um, just east of each west-column walker's clock pin (an
M6 shape 0.288 um by 0.032 um at x = 107.064 to 107.352 um). The detailed
router narrows a wide wire near a pin, and the narrowed end of the 0.16 um
wire is not a rectangle, which M6 forbids. The east column's pins show no
violation. The other 12 are on M4 at x = 131.088 um, on the trunk nets
``clock_rows_4_7_1``, ``clock_rows_4_7_2``, ``clock_trunk_upper_1`` and
``net30276``, next to the input pins of the BUFx16f trunk buffers on the
spine.

We stopped the route at 23:12, in its ninth pass and 4 h 47 min after it
started, since the 36 Rect Only violations had not moved for four passes
and each pass took 11 to 23 minutes. The router writes nothing to the
database before its last pass, so nothing of this route was kept. Pass 8
ended with::

    [INFO DRT-0199]   Number of violations = 88.
    Viol/Layer          M2     M3     M4     V5     M6
    CutSpcTbl            0      0      0      1      0
    Metal Spacing       13      9      3      0      9
    Recheck              1      4      1      0      0
    Rect Only            0      0     12      0     24
    Short                1      0      0      0      0
    eolKeepOut           6      3      1      0      0

Changes for the next run
~~~~~~~~~~~~~~~~~~~~~~~~

- ``top_clock_trunk.tcl`` leaves the wide rule off the branches that end on
  walker clock pins. Each runs about 24 um from its buffer on the spine, so
  the narrow wire adds about 3 ps to each walker pin alike. This build of
  OpenROAD has no command to turn the taper off for one net.
- ``DETAILED_ROUTE_END_ITERATION = 20`` for the top, so that a route that
  stalls ends with its violations listed rather than running 64 passes.

Neither change has been run yet. The first removes the 24 violations at
the walker pins if the cause is as read above. The 12 on M4 next to the
trunk buffers are not explained, since the other trunk nets reach the same
buffers' pins cleanly.

Run I: the tree again
---------------------

Run I starts from run H's placement (``build/flow/huacho_rast_I``, 4
threads, from 22:43) with the two changes above and the routed walker's
views, so that the tree is balanced on the latency the routed walker has.
``make -f flow/top.mk top-cts top-grt`` gave after the tree::

    Walker clock pins 372.7 to 374.0 ps; their registers at about 549.3 ps.
    Walker clock pins 372.7 to 374.0 ps (1.2 ps apart), top registers 542.7 to 561.6 ps.
    worst slack max -6.12
    worst slack min -4.38

=========== =========== =========== ============ ============ ========= ==============
run         SS WNS      hold WNS    walker pins  top regs     top cells hold-named cells
=========== =========== =========== ============ ============ ========= ==============
H           -18.2 ps    -33.7 ps    375 to 376   555 to 576   51,921    9,455
I           -6.1 ps     -4.4 ps     373 to 374   543 to 562   55,142    12,869
=========== =========== =========== ============ ============ ========= ==============

Cells are counted here as every standard cell except taps and end caps, on
each run's tree database (run H's count in ``top_clock.rst``, 52,219, was
made another way). The walker registers now sit at about 549 ps, 27 ps
earlier than run H assumed, and the top's registers follow them. Setup is
better mostly because ``scan_out[9:8]`` are now timed at the shift period.
The repair left hold at -4.1 ps on one endpoint (``scan_in[8]`` into a
lane FIFO flop's SI), and the hold buffers grew to 12,869, since repair
now reaches a 15 ps margin nearly everywhere. A smaller margin at the top
would save many of them, since sign-off's hold already carries 10 ps of
uncertainty. The 214 remaining rules (eight fewer than run H's) were taken
off for global routing, which ended with no overflow after 14 minutes
(32 minutes for the stage)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1583115        231231           14.61%             0 /  0 /  0
    M3             2068769        897214           43.37%             0 /  0 /  0
    M4             1589555        203989           12.83%             0 /  0 /  0
    M5             1518072        348207           22.94%             0 /  0 /  0
    Total          8700096       1834248           21.08%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1162437 um

M3 carries the most demand, and M2 and M3 held most of run H's early
detailed-route violations. Run I's detailed route is the next step; it was
not started, since it would not have ended before this record landed.

ECO stage
---------

``flow/scripts/top_eco.tcl`` (``make -f flow/top.mk top-eco``) works on the
routed and filled database. It extracts the routed wires with OpenRCX,
reads that SPEF for the slow and the fast corner separately, takes the
wide rules off for an incremental global route, repairs hold (margin 10 ps,
at most 8% more cells) and then setup, inserts a delay cell (BUFx2, RVT)
ahead of each endpoint that repair leaves under the margin where setup
allows three steps of it, legalizes only new and resized cells, and
re-routes only the nets whose pins changed. The result replaces
``5_route.odb``, so ``top-gds`` runs from it.

The stage also gates ``scan_out[9:8]``. The top's own chains ended on a
lockup latch driving the port, which functional mode times at half a cycle
less the port's 400 ps budget: -19.3 ps on ``scan_out[8]`` after the tree.
The column ends ``scan_out[7:0]`` already pass through an AND gate with
``scan_en``, so that functional mode's case analysis holds them low as
the RTL does, and the flow times them at the shift period. The top's own
ends now get the same gate, in the ECO for run H and in
``top_scan_stitch.tcl`` for later runs, and the flow's constraints time
every ``scan_out`` port at the shift period. The shift check's trace
follows the new gate as it does the column gates.

The stage was tried in two pieces before the route finished:

- On run H's global-route database with the routed walker's views and
  placement parasitics (extraction has nothing to read there): 1,531
  endpoints under the margin, hold -35.0 ps (``scan_in[8]`` into a lane
  FIFO flop's SI) and setup -19.7 ps (``scan_out[9]``) before repair. The
  repair inserted 1,514 hold buffers and left no endpoint under the
  margin, the two gates went in, and the stage reached its detailed route,
  where the trial stopped. Setup repair found 7 endpoints and could not
  repair all of them.
- On the routed walker with its final SPEF: a netlist edit ahead of
  ``read_spef`` and ``global_route -start_incremental``, repair with a
  1% buffer limit (which stopped with RSZ-0060, now caught), and the delay
  cell round on 10 endpoints. Nothing in these tries was written back.

Two traps turned up. ``repair_timing`` ends the script when it reaches its
buffer limit (RSZ-0060), so both repairs run under ``catch``, and
``insert_buffer -buffer_cell`` needs the cell's name, since
``get_lib_cells`` returns one cell for each corner.

The views matter here. The routed walker's clock-to-output on
``quad_valid`` is 369.6 ps at SS and 218.4 ps at FF, against 396.6 ps and
230.6 ps in the views from its tree database that run H was balanced on.
The walker's registers are therefore clocked about 27 ps earlier at SS
and 12 ps earlier at FF than the tree allowed for, so the ECO runs on the
routed walker's views.

Not done
--------

- The routed top, its GDS, the final report, the whole ``signoff run``,
  flat timing and the routed shift simulation, since the route did not
  finish.
- The ECO on real extracted parasitics.
