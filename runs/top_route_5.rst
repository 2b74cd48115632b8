Rebuild on a new machine, and run M: the top to GDS with one routing pass
==========================================================================

The build folder of the last session was lost with its machine, run L's
global route with it. Both levels were rebuilt from the committed files.
Within one session of eight hours there was not time to rebuild the walker
(about two and a half hours), take the top through its tree and global
route again (about one and a half) and then route it for three hours,
stream it and make a whole ``signoff run``. Run M therefore takes the top
to GDS after the router's first pass only, so that the whole sign-off run
of the top could be made once, however dirty, and every miss listed.

Walker
------

``make -f flow/flow.mk walker-place walker-cts walker-grt walker-route
walker-eco walker-final WALKER_CORES=8`` from 12:45, with the top's stages
beside it, then ``walker-views`` (4 threads) and ``signoff run
signoff/rast_walker.toml -j 6``. Stage wall times from the flow's logs:

================================= ========== =====================================
stage                             wall       result
================================= ========== =====================================
synthesis                         2.1 min    56,253 cells
floorplan, macros, taps, grid     2.6 min
placement                         8.6 min
clock tree and its repair         5.5 min
global route and repair           39.0 min
detailed route                    72.7 min   0 violations
ECO (scan output buffers)         32 min     0 violations after its route
fill, final report, GDS           7.5 min
views (three sessions) and check  16.7 min   15:35 to 15:52
whole ``signoff run``             28.3 min   SIGNOFF PASS, 27 checks
================================= ========== =====================================

The rebuilt walker repeats the signed-off figures: setup +9.08 ps and hold
+6.7 ps at sign-off, 13.9 mW, 56,253 synthesized cells. The routed slow
view gives clock tree paths of 160.4 to 191.9 ps (176.1 ps between them).

Top, run M
----------

``build/flow/huacho_rast_M``, the flow of this record's commit, RTL of
042cd5c.

- Synthesis and floorplan (3.0 and 2.5 min) ran on walker views written
  from the walker's floorplan without re-timed tables, since synthesis and
  the floorplan read only the walker's pins and area.
- Placement (22 min, 6 threads) and the tree ran on views written from
  the walker's tree database (``4_cts``), one corner a session. Placement
  ended at -1.20 ps at SS (40,126 cells in the flow's count), as runs G and
  H did (-2.1 and -4.3 ps).
- The tree view's clock tree paths (167.6 to 199.8 ps) are longer than the
  routed walker's. Run I's tree had been balanced on the routed views, whose
  walker registers lay 175.5 ps behind the walker clock pins (549.3 ps
  against 373 to 374), so run M's tree was built with
  ``TOP_WALKER_INSERTION=175.5`` (``FLW-0781``). The routed walker's view of
  this session gives 176.1 ps, 0.6 ps from it.
- The first tree stopped in its hold repair with ``RSZ-0060 Max buffer count
  reached`` after 10,460 hold buffers, with -17.7 ps left: the resizer stops
  at 20% of the instances unless told otherwise, and run I's repair had
  needed 12,869. The repair after the tree now passes
  ``-max_buffer_percent`` from ``TOP_REPAIR_MAX_BUFFER_PERCENT`` (35). The
  second tree (29.5 min, 6 threads) found 8,801 endpoints under the margin
  (worst -76.9 ps, most on scan hops and on the intake's link registers),
  inserted 10,834 hold buffers and ended with ``RSZ-0064``::

    [INFO FLW-0786] Walker clock pins 375.0 to 376.9 ps (1.8 ps apart), top registers 542.1 to 567.8 ps.
    worst slack max -0.34
    worst slack min -18.28

- Global route (6 threads, 20 min) ended without overflow; M3 carries
  45.1% of its capacity, M5 27.2%, 1,143,692 um in all.
- Detailed route with ``DETAILED_ROUTE_END_ITERATION=0`` on the command line
  (12 threads, from 15:21, with the walker's ECO, views and sign-off beside
  it): pin access 6.3 min, pass 0 55.4 min, 19,360 violations (run L, 14
  threads on an idle machine: 20,496 after 37 min), 1,045,673 um of wire and
  559,265 vias::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    303      0    935      0     54      0     31      0
    EOL                  0      0    455      0    120      0    199      0     40      0      4      0      3
    Metal Spacing       14      0    307      0    907      0    769      0    420      0     65      0      8
    Recheck             14      0   2849      0   2026      0    854      0    235      0     27      0      4
    Rect Only            0      0      0      0      0      0      0      0     70      0      0      0      0
    Short                0      2   1298     62    382     39    600     87    946     10    197      3     39
    eolKeepOut           0      0   3048      0    485      0   1000      0    424      0     16      0      9

- ``make -f flow/top.mk top-gds`` on the routed views of this session.

Run M's GDS (``top-gds``, 13 min) came with the flow's final report at
-179.0 ps of setup at SS on OpenRCX parasitics. The README's picture of the
top (``make -f flow/top.mk top-image-route``) is that report's view, with
the router's markers along the spine and in the foot.

Whole sign-off run of the top
-----------------------------

``signoff run signoff/huacho_rast.toml -j 8 --record`` from 16:37, once the
walker's run had passed, with the flow's folder linked as
``build/flow/huacho_rast``. The checks gave, in the order they ended:

============ ======== ================================================================================
check        result   what it found
============ ======== ================================================================================
lock         pass     2 of 2
design       pass     14 of 14
size         pass     2 of 2 (cells inside the walkers not counted)
placement    pass     4 of 4
structure    fail     2 lockup latches and 45 unread inputs (``tri_data[383:339]``) not listed
crossings    pass     2 of 2
parasitics   fail     4,984 of 61,604 loaded nets with no or partial parasitics, at SS, TT and FF
electrical   fail     slew over on 2,852 pins at SS (worst 0.733 ns at ``port[7].u_merge/_400_/A2``), capacitance on 3
equiv        fail     8 of 5,856 macro inputs differ: ``scan_in[3:0]`` of walkers 0 and 8
slack        fail     setup -179.0 ps at SS (884 endpoints, -38.98 ns), -83.9 at TT, -69.8 at FF; hold -68.4 ps at SS, -84.3 at TT, -95.3 at FF (924 endpoints)
corners      pass     11 of 11
bench        pass     15 of 15
macros       pass     7 of 7
power        pass     3 of 3
coverage     pass     3 of 3
exceptions   pass     3 of 3
constrained  pass     19 of 19
clocks       pass     10 of 10
sdc          pass     20 of 20
gatesim      pass     24 of 24
rtl          fail     949 of 11,464 registers' next states differ from the RTL, 57 undecided; the same 8 macro inputs
mutants      pass     2 of 2
ir           fail     VSS drops 3.42% (at most 2%), 24 mV at ``scan_lockup_9`` on the south edge; VDD passes
lvs          fail     753 shorts, VDD to VSS among them
============ ======== ================================================================================

- structure: the top's own chains leave through lockup latches, as the
  walker's do, and bits 339 to 383 of the triangle link carry no field
  (the interface specification, Triangle link packets). Both are now listed
  under ``[[allow]]`` in ``signoff/huacho_rast.toml``, and ``signoff run
  --only structure`` then passed 7 of 7.
- rtl: synthesis infers ``count`` of ``rast_dispatch`` (``logic [1:0] count
  [WALKERS]``) as a memory of 16 words of 2 bits, and widens it to 8 words
  of 4 bits (``OPT_MEM_WIDEN``), so the netlist's ``count[i][j]`` holds the
  RTL's ``count[2i + j/2][j % 2]``. The check pairs registers by name, so
  the counters are compared with the wrong ones, and every register whose
  next state reads them (``launch``, the dispatch handshake and through it
  the setup unit's clock-gate enables) differs too. A trial synthesis of
  ``rast_dispatch`` alone with ``count`` as a packed array inferred no
  memory and named the flops ``count[0..31]``. That is an RTL change after
  the freeze, which will cite this run. The equiv check (synthesized against
  final netlist) passed its registers.
- equiv and rtl, macros: the RTL ties the scan input of the first walker
  of each column to zero, and the layout joins it to ``scan_in[7:0]``.
  ``[[inserted]]`` takes only the top's ports (a trial with the walker pins
  named there stopped with "matches no port of the final netlist").
- parasitics, electrical, slack and lvs follow from a route that ended after
  its first pass: the shorts and opens that pass 0 leaves are in the
  extraction as missing or merged nets.

The routing check ended after 64 minutes and failed 41 of its 44 items,
with 11,829 markers from the router's checker (the router had counted
19,360, Recheck among them). The drc check cuts the die into 703 windows of
10 um. Its four workers had finished 55 of them after 27 minutes and 158
after 55 minutes (faster once the other checks had ended), four hours or
more for all, and it had not ended when the session's time ran out, so this whole run has no verdict, and drc has no result on
the top. ``signoff run --only grid,levels,goals`` beside it passed grid (7
of 7) and levels (the walker's run of this session), and its goals item
could not be judged without the bench, which the whole run had passed.

Own checks on run M
-------------------

``make -f flow/checks.mk check-scan-top`` on run M's final netlists (35
minutes in Icarus) shifted all ten chains intact::

    top scan shift: 10 chains of 9344, 9352, 9344, 9352, 9344, 9352, 9344, 9352, 5711, 5712 flops, 28058 cycles; 0 failures

``make -f flow/checks.mk check-flat FLAT_JOBS=1`` read each level's final
netlist and OpenRCX parasitics (each walker copy by ``read_spef -path``).
Its figures at SS and FF in functional mode, and the walker alone:

===================== ============ ============ ============ ============
figure                flat, SS     flat, FF     walker, SS   walker, FF
===================== ============ ============ ============ ============
worst setup           -379.2 ps    -112.5 ps    -152.5 ps    -28.6 ps
worst hold            -561.6 ps    -446.9 ps    -155.0 ps    -113.8 ps
insertion             705.0 ps     531.0 ps     232.1 ps     154.0 ps
skew                  138.4 ps     121.5 ps     25.2 ps      22.5 ps
===================== ============ ============ ============ ============

The latest register is ``u_setup/word[340]``, behind the setup unit's clock
gate in the foot, 705 ps from ``clk`` at SS against the tree's 542 to 568 ps
on placement parasitics. Every worst setup and hold path of this table
starts or ends at a port (``quad_valid[5]``, ``scan_in[9]``, and for the
walker ``scan_out[0]`` and ``bcast_in_data``). Sign-off passes the same
routed walker with +9.1 ps of setup and +6.7 ps of hold, so the script's
port paths are not timed as sign-off times them, though both read the
same SDC, whose port delays count from ``at_mean_arrival clk``. Why has not
been found.
Until the script reports register-to-register paths apart from port paths,
its figures cannot be compared with sign-off's slack. That is a weakness of
the script as it stands. In shift mode flat setup passes (+1,337 ps at SS) and hold reads -537 ps
at SS and -412 ps at FF, again on paths from ``scan_in``. The top timed on
the walker's views gives the same worst hold in every mode and corner and
the same functional setup as the flat top, since these are port paths of
the top. The check
ended with 25 failures after 76 minutes.

Not done, and next
------------------

- The top's full route (passes 0 to 4) and the ECO stage. On a new machine
  the walker, the top's tree and its global route took 2 h 35 min before
  the route could start, so the route, the GDS and a sign-off run with drc
  do not fit in one session after a rebuild. The build folder of this
  session (walker views and GDS, run M's global route
  ``build/flow/huacho_rast_M/results/asap7/huacho_rast/base/5_1_grt.odb``)
  is the starting point if it survives.
- drc on the top: at two to three windows a minute with ``-j 8``, its 703
  windows take four hours or more. It is run once the rest passes.
- The RTL's ``count`` array in ``rast_dispatch`` as a packed array, and the
  first walkers' scan inputs joined to ``scan_in[7:0]`` in the RTL, as RTL
  changes after the freeze citing this run. Both change the netlist, so the
  top is synthesized and laid out again after them.
- The VSS drop at the foot's south edge (3.42%), which sign-off puts at the
  top chain's lockup latch at (134.9, 0.3) um.
- The flat timing script: register-to-register paths reported apart from
  port paths, and the cause of its port figures found.
- The tree's hold repair began at -76.9 ps on ``port[4].u_merge/port_n[80]``
  (SI) and left it at -17.7 ps in its own count (-18.3 ps in the hook's
  report after legalization). The database holds 13,290 cells named as hold
  buffers, against the 10,834 that the repair reported.
