Top detailed placement
======================

Run E takes the top through detailed placement at full size, sixteen
walkers, over views that we wrote from the placed walker of run v19 in the
walker timing record (107.352 x 112.320 um). It starts with the failure of
run D, whose detailed placement stopped on the port buffers.

Why run D did not legalize
--------------------------

Run D stopped in detailed placement::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    Total Placement Failures:        375
    [INFO DPL-0034] Detailed placement failed on the following 375 instances:
    [INFO DPL-0035]  output1617
    [ERROR DPL-0036] Detailed placement failed.

The failed cells are the flow's port buffers (``input318`` and on,
``output588`` and on) and one repair buffer of a port merge. The fences of
``top_regions.tcl`` are exclusive, and the legalizer keeps every cell that
belongs to no group out of them. The fences are made in the hook before
global placement, while ``buffer_ports`` runs after that hook, so the 1,512
port buffers join no group. Global placement does not enforce exclusive
fences on cells outside them, and it left 1,026 of those buffers inside a
port fence, next to their pins at 0.8 to 5.8 um from the south edge.

The port fences abut along the whole row of quad pins (4 sites apart), so a
buffer can only leave its fence upwards. With the foot registers the merge
module grew from 1,605 to 2,475 cells, and at the fence density of 0.5 its
fence grew from 16.7 to 32.7 um in height. The legalizer moves a cell at
most 100 rows (27 um), which was enough in run C and is not in run D. The
foot itself did not shrink (43.2 um in both runs).

To confirm this we lifted the fences on run D's resized database and
legalized it alone. Every one of the 37,277 cells was placed, with no
failure and a mean move of 0.4 um.

Fixes
-----

- The fences are lifted right after global placement
  (``top_post_global_place.tcl``). By then they have placed their modules,
  and kept, they would also bar every later repair and clock buffer. Each
  fence's box stays on the block as a property, and the floorplan check now
  holds every synthesized cell of a fenced module to its box within 5 um.
- Global placement spreads cells over the open notch, which has no rows,
  because its blockage is lifted for the fences. In run E twelve repair
  buffers of port 7's returns ended there, and the resizer then buffered
  their wires across the east column. The same hook now moves such cells to
  the nearer of the foot's top row and the spine's east edge, before the
  resizer sees them. For run E this step was applied to its global
  placement database by running the changed hook on it, and resizing and
  legalization were run again. Global placement itself was not repeated.
- The resizer places repeaters of the long spine wires on their straight
  line, which can cross a walker. One such buffer failed the legalizer
  (``port[7].u_merge/lane_fifo[1].u_fifo/wire20427`` at x = 180.6 um, inside
  the east column), since the nearest rows are the spine's, up to a walker's
  width away. ``DETAIL_PLACEMENT_ARGS`` now allows 110 um across and 30 um
  up and down.
- A setup repair runs after detailed placement (``top_place_repair.tcl``),
  with ideal clocks, so hold is left for the tree.

Run E
-----

=========================== ================= =================
figure                      run D             run E
=========================== ================= =================
walker view                 v12, placed       v19, placed
die                         373.9 x 943.9 um  363.3 x 943.9 um
stage reached               global placement  detailed placement
SS setup WNS                -9.7 ps           +1.0 ps
SS setup TNS                -0.01 ns          0.0 ns
FF setup WNS                --                +156.3 ps
hold WNS, ideal clocks      --                +3.7 ps SS, -7.3 ps FF
global-route overflow       --                0
top cells                   37,277            37,321
detailed-placement failures 375               0
=========================== ================= =================

Timing is in functional mode with placement parasitics and ideal clocks,
from ``make -f flow/top.mk top-report``. Cells are the top's own, without
walkers, taps and end caps, and include 8,219 buffers; run D's count is
from its resized database. Run E took 31 minutes of global placement on 4
threads (``GPL-1001 Global placement finished at iteration 751``) and about
4 minutes for resizing, legalization and the setup repair.

The slack after each fix, slow corner:

================================== ========= ========== =========
state                              WNS       TNS        failing
================================== ========= ========== =========
fences lifted, legalized           -59.7 ps  -209.9 ps  9
notch cells moved, legalized       -50.2 ps  -80.3 ps   6
setup repair after legalization    +1.0 ps   0.0 ps     0
================================== ========= ========== =========

Before the notch fix the worst path was a return wire from row 7 to port
7 (``walker[15].u_spine/return_data[62]`` to ``push_data_n[62]``), with
288 ps in one stretch to a buffer that the legalizer had moved 106 um out
of the notch. After it, the worst path lay inside ``u_setup`` (119 um, a
carry chain from ``first_rows`` to ``word``, starting with a slew of 139 ps
on an unsized flop), which the repair closed by sizing three cells.

The global route of the placed top, clock left out::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M3       2068769   881415    42.61%         0 /  0 /  0
    M5       1518072   269590    17.76%         0 /  0 /  0
    M7        964474    24340     2.52%         0 /  0 /  0
    Total    8743367  1601744    18.32%         0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 975486 um

No gcell was congested, so the router wrote no congestion report and the
congestion picture is the placement picture.

Checks
------

- ``make -f flow/top.mk top-floorplan-check`` passed all 18 items. The
  fence item held 19,720 cells of the 24 fenced modules to their boxes. The
  walker of v19 is 416 rows high, a multiple of the 8.64 um grid of rows and
  M4 and M6 tracks, so every walker pin now lies on its track, which failed
  in run C. Moved 40 um outside its fence, one cell of port 0's merge makes
  the fence item fail.
- ``signoff run signoff/huacho_rast.toml --early`` on the placed database
  passed lock, placement (taps, 37,321 of 37,321 cells), exceptions,
  constrained and sdc with 36,548 timed endpoints (SIGNOFF PARTIAL).
- ``doc/huacho_rast_place.png`` was drawn again from run E.

Not checked
-----------

- All figures rest on the walker abstract of the placed walker. Its Liberty
  has no clock tree inside, so the clock pin loads the top with 480 fF.
- The top has 37,321 cells against the 32,000 of the limits, 8,219 of them
  buffers and 1,512 of those the port buffers.
- The top's scan chains are not stitched yet.
