Huacho-RAST specification
=========================

Huacho-RAST is the fine rasterizer of the GPU. It takes each triangle from
the setup unit as three edge equations, a bounding box and a tag, finds every
covered 2x2-pixel quad with a 32-bit sample mask, and hands the quads to
eight shader cores. It is one hard macro on ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C): sixteen copies of the hardened stamp walker ``rast_walker`` and a top
level ``huacho_rast`` of control, with no SRAMs. Queues and FIFOs are
flip-flops.

Ports, packets, the coverage rule and the outcome wherever requests meet are
in the Huacho-RAST interface note. This document gives the
function, the pipeline and the physical plan.

Levels
------

======= ================= ====== ========================= ===================
level   module            copies cells (estimate)          cells (ceiling)
======= ================= ====== ========================= ===================
walker  ``rast_walker``   16     26,000                    52,000
top     ``huacho_rast``   1      16,000 of its own         32,000
======= ================= ====== ========================= ===================

There is one clock, ``clk``, in one domain, and one reset, ``rst_n``, active
low and synchronous. No flip-flop has an asynchronous reset, since no ASAP7
scan flip-flop has one. Only control state is reset. There are two modes:
``func`` (``clk`` at 1.0 ns, ``scan_en`` = 0) and ``shift`` (``clk`` at
10 ns, ``scan_en`` = 1).

We build sixteen walkers. The requirements accept twelve if trial synthesis
runs large, but twelve walkers peak at 48 pixels per clock, below the
60 pixels per clock that the fill workload must reach. Twelve would only be
taken once a fill goal for that option is set, so the design stays at
sixteen. The first synthesis put the walker above its planned 52,000 cells
(Huacho-RAST README, Targets and results), and that excess is carried as
an open item rather than met by dropping walkers.

Pipeline
--------

A triangle crosses the block in this order.

=============================================== =================== =======
step                                            unit                cycles
=============================================== =================== =======
link register, packet decode, scissor and       ``rast_intake``     1
sample count registers
clip box to scissor, drop empty boxes, top-left ``rast_setup``      2
bias, edge values at the period origin
tile binning, credit check, launch into both    ``rast_dispatch``   1
columns
broadcast register                              ``walker_bcast``    1 per walker
queue, tile test, tile queue, stamp step,       walker              at most 10 from its
two sample stages, emit                                             south pins
return capture beside the walker, foot          ``rast_quad_merge`` 3
register, lane FIFO (passed straight through
when empty), port register
=============================================== =================== =======

Intake
~~~~~~

``rast_intake`` registers the link and accepts one packet per clock. A
configuration packet updates the scissor and the sample count. They are
read only at the edge that moves a triangle from the link register into
setup's first stage, by setup (the clip and the sample count) and by
dispatch (the binning), and the triangle carries them on from there. A
later configuration packet therefore never overtakes a triangle that waits
for credits, and the walkers never see configuration packets.

Setup
~~~~~

``rast_setup`` intersects the box with the inclusive scissor and drops a
triangle whose clipped box is empty. It folds the top-left rule into the
edge constants (C - 1 on an edge that is neither top nor left), so every
later test is E >= 0. It then evaluates each edge at the origin of the
clipped box's interleave period,
(X0, Y0) = (x0 & ~63, y0 & ~63) in pixels:

    E0 = C' + A * 256 * X0 + B * 256 * Y0

X0 / 64 and Y0 / 64 are 7-bit numbers, so the multipliers are 22 x 7 bits.
Edge values are 47 bits from here on. A 46-bit C with 22-bit A and B stays
below about 1.26 x 2^45 anywhere on the screen and within a tile of it, so
no range limit is placed on the setup unit.

Dispatch
~~~~~~~~

``rast_dispatch`` marks walker (i, j) when the clipped box shares at least
one pixel with a 16x16 tile whose tile_x mod 4 = i and tile_y mod 4 = j.
It finds the column and row hits of the clipped box as setup's first stage
loads the triangle, and registers them, so the marks are ready one clock
later with setup's second stage.
It keeps two credits per walker and launches a triangle only when every
marked walker holds a credit. It launches one broadcast word into each
column in the same cycle, the west column carrying the marks of walkers 0
to 7 and the east column those of walkers 8 to 15. A credit comes back when
a triangle leaves the walker's queue.

Walker
------

The walker is one hardened block, placed sixteen times, with no parameters
that differ between copies. Its interleave position comes from
``walker_id``.

================== =========================================================
unit               job
================== =========================================================
``walker_bcast``   registers ``bcast_in_*`` and drives the same bits on
                   ``bcast_out_*``; keeps the triangle when its row's
                   destination bit is set. Free-running clock, only the
                   valid bit is reset
``walker_queue``   two triangle entries, written whenever the broadcast
                   register holds a triangle for this walker; returns a
                   credit on dequeue. Its write path is on the free-running
                   clock
``walker_tiles``   steps over the walker's own tiles in the clipped box in
                   raster order, rejects a whole own-tile row in one clock,
                   tests one tile a clock, and feeds a two-entry tile queue
``walker_step``    the stamp engine: one stamp a clock, probe signs and two
                   context stacks
``walker_sample``  the sample test of every visited stamp, two stages
``walker_emit``    skid buffer that drives ``quad_*``
================== =========================================================

Own tiles
~~~~~~~~~

The walker at (i, j) owns the tiles with tile_x mod 4 = i and
tile_y mod 4 = j. For a triangle whose clipped box runs from pixel (x0, y0)
to (x1, y1), its own tile columns are those tile_x in [x0 >> 4, x1 >> 4]
with tile_x mod 4 = i, and its own tile rows likewise in y. Dispatch sends
the triangle only to walkers that own at least one tile in the box.

Probes
~~~~~~

Every test before the sample stage is a probe: the largest value that an
edge takes over the sample positions of a rectangle of pixels, compared
with zero. For a rectangle of pixels [px0, px1] x [py0, py1] the sample
positions span, in 1/16 pixel inside each pixel, [lo, hi], with lo = hi = 8
for one sample, lo = 2 and hi = 14 for four, and lo = 1 and hi = 15 for
eight. The probe of an edge is its value at

    X = 256*px1 + 16*hi if A > 0, else 256*px0 + 16*lo
    Y = 256*py1 + 16*hi if B > 0, else 256*py0 + 16*lo

and the rectangle passes the edge when that value is at least zero. A
rectangle that fails any edge holds no covered sample. A rectangle that
passes all three may still hold none, near a vertex.

Tile stepping
~~~~~~~~~~~~~

``walker_tiles`` takes a triangle from the queue (which returns the credit)
and visits its own tile rows from top to bottom.

- Row test. The rectangle is the own tile row from the left edge of its
  first own tile to the right edge of its last, 16 pixels high. If any edge
  fails, the whole row is rejected in one clock.
- Tile test. In a row that passes, each own tile from left to right is
  probed as a 16 x 16 rectangle, one tile a clock; the row test shares the
  clock of the row's first tile. A tile that passes goes into the tile
  queue; one that fails is dropped.
- The tile queue holds two tiles with their edge values and the
  triangle's fields, so the tile stepper runs ahead of the stamp engine.

Stamp traversal
~~~~~~~~~~~~~~~

Inside a tile a stamp is a 2x2-pixel quad, so a tile is 8 x 8 stamps,
column c and row r from 0 to 7. A stamp is *live* when it has at least
one pixel in the clipped box and its 2 x 2 rectangle passes all three edge
probes. The engine holds one stamp each clock and knows, from registered
probe signs, whether the current stamp and its right, left and lower
neighbors are live (a neighbor outside the tile or the box is not live).
It holds two context stacks of one entry each, the left stack and the
down stack, whose entries carry their stamp's edge values and probe signs.

On a live stamp, the engine sends the stamp to the sample stages, and

1. if the down stack is empty, nothing was saved on it in this row and
   the lower neighbor is live, the lower neighbor is saved on it;
2. then it moves, in the first case that applies:

   a. sweeping right and the right neighbor is live: right;
   b. sweeping right and the left stack holds a stamp: pop it and sweep
      left;
   c. sweeping left and the left neighbor is live: left;
   d. the down stack holds a stamp: pop it, sweep right, and start the
      next row there;
   e. not in the tile's last row (within the box): search at the lower
      neighbor;
   f. otherwise the tile is finished.

Whenever a row is entered at a live stamp by case d, by a search that
moved down, or at a tile's entry, the left neighbor is saved on the left
stack if it is live. A search that reaches a live stamp while moving left
starts to sweep left there and saves nothing.

On a stamp that is not live (a search step), nothing is sent, and the
engine moves by the failing edges. An edge with A > 0 that fails wants a
move right, one with A < 0 a move left.

   a. failing edges want both right and left, or the stamp is outside the
      box in x: the row is empty, go down;
   b. they want right, the row's search has not moved left, and the right
      neighbor is in the tile and box: right;
   c. they want left, the row's search has not moved right, and the left
      neighbor is in the tile and box: left;
   d. only edges with A = 0 fail, and one of them has B < 0: the tile is
      finished;
   e. otherwise, not in the last row: down, at the same column;
   f. otherwise the tile is finished.

In the search cases, "go down" and "down" in the tile's last row finish
the tile. A search that reaches a live stamp while moving right or down
sweeps right. The row flags (saved on the down stack, search moved left,
search moved right) clear whenever the engine enters a new row. Probes of
rows, tiles and stamps use the whole rectangle, not the part inside the
box, and the row rectangle includes the other walkers' tiles between the
first and last own tile.

A tile is entered at its top-left stamp within the box. When a tile is
finished and the tile queue holds the next one, the next clock is spent on
that tile's entry stamp, so tile changes cost no cycle. Row changes cost
none either. The engine never visits a stamp twice for one triangle, and
every live stamp in rows at or below the first live row of the tile is
visited: each such row is either entered through the down stack, whose
entry lies in the row's live span, or reached by a search that walks
toward the live span.

The decision uses only registered probe signs and the stack flags. The
edge values and probe signs of every candidate (right, left, lower
neighbor, both stack tops and the next tile's entry) are computed in the
same clock from the current edge values, the stack contents and the
triangle's increments, and the decision selects among them.

Sample test
~~~~~~~~~~~

``walker_sample`` evaluates the three edges at every sample of the four
pixels of each visited stamp, with the sample count of the triangle, and
clears the bits of pixels outside the clipped box. A stamp whose mask is
zero gives no quad. The test spans two pipeline stages.

Emit
~~~~

``walker_emit`` is a skid buffer in front of ``quad_*``. Its ``quad_ready``
comes from a register in the top. The engine sends a stamp only while the
buffer has room for every quad in flight behind it, so the sample stages
never stall and no quad is ever lost.

Clock gate
~~~~~~~~~~

The traversal and sample registers are behind one clock gate,
``rast_clock_gate``, a wrapper of the ICG cell. Its enable is high while the
walker holds a triangle or a quad, while the broadcast register holds a
triangle for this walker, and while the walker's reset is asserted, so
state behind the gate is cleared from any power-up value. Its test enable is
``scan_en``. The broadcast register and the queue's write path are on the
free-running clock, because the chain must move every cycle and an idle
walker must still take its first triangle.

Quad return
-----------

``rast_quad_merge`` captures each walker's quad in a register in the
spine beside the walker (``rast_spine_stage``) and registers it again at
the foot, and the foot register feeds a five-entry lane FIFO. An empty FIFO
passes the quad straight to the port register. The foot grants the walker a
quad from the FIFO's count plus the four grants still in flight, and
registers the grant at edge t before it goes up the spine to the ready
register beside the walker. The walker transfers at t + 2, the quad reaches
the foot register at t + 3 and lands in the FIFO at t + 4, so five entries
are the least that give one quad per walker per clock with an always-ready
port. A FIFO of four throttles the walkers. Every walker's ``credit`` and
``idle`` pass the same two registers, beside the walker and at the foot,
on their way to dispatch and the idle logic.

The port register takes the heads of its two lane FIFOs. It fills a
lane whenever that lane's FIFO has a quad, and offers the beat as soon as
either lane is filled. It never waits for the other lane.

Ordering
--------

The order of quads at the ports is given in the Huacho-RAST interface note
(Outcomes where requests meet).

Reset
-----

``rst_n`` enters the foot, is registered twice there and once beside each
walker in the spine, so that it reaches every walker's pin three edges
after the top's pin. The walker registers it once more. Every register of
the top that holds triangles, credits or quads (intake, setup, dispatch and
its credit counters, the spine return stages, the lane FIFOs and the port
registers) takes its reset from a tap of the same depth, so the whole block
is cleared at the same edges. What a reset drops and the edges at the ports
are given in the Huacho-RAST interface note (Reset).

Idle
----

The rule for ``idle`` is given in the Huacho-RAST interface note (Idle). The
top forms it from its own stages being empty, every walker's ``idle``, and
every walker's credits being back home. The last term keeps ``idle`` low
while a triangle is in the broadcast chain, before the walker that owns it
has seen it. The walker's ``idle`` is low while its broadcast register holds
a triangle for it, its queue, tile stepper, engine, sample stages or skid
buffer hold anything, or its reset is asserted.

Throughput and latency
----------------------

A walker takes one stamp per clock, so sixteen walkers peak at 64 pixels
per clock. The sustained fill workload must reach 60 pixels per clock,
counting four pixels for each delivered quad. Search steps, visits to live
stamps with no covered sample, tile-queue bubbles and the imbalance between
walkers must therefore stay under about 6% of the steps.

The fill workload is sixteen squares of 256 x 256 pixels anywhere on the
screen, with corners on 64-pixel boundaries, each cut along either diagonal
into two triangles whose boxes are the square's pixels. It runs with one
sample per pixel, the whole screen as scissor and every port always ready.
Pixels per clock is four times the quads delivered, divided by the cycles
from the first link transfer to the last quad transfer.

The walker's latency is its pipeline depth, and its limit is given in the
Huacho-RAST interface note (Latency). The plan put eight stages between the
south pins and the quad port (broadcast register, queue, tile test, tile
queue, step, two sample stages, emit). The tile test now takes three clocks
(the take decision, the first tile probe and the first row probe), so the
path is the broadcast register, the queue, those three, the tile queue, the
stamp engine, two sample stages and emit. For a triangle on the south pins
at edge t, the walker bench measures the quad after edge t + 9 (walker
v20's sign-off run).

Floorplan
---------

The block is an L. The arm on the west holds two columns of eight walkers
with the spine between them, and the foot runs along the whole south side
and east under the notch, where the setup unit sits. Nothing of this block
lies in the notch: it has no rows, cells, wires or grid. The die is the
bounding box, and the notch is blocked on every layer.

================ ============================== ==============================================
region           size                           derivation
================ ============================== ==============================================
walker           115.614 x 112.320 um           the final walker's cells and taps at 58%
                                                utilization, 13 rows of 8.64 um (where rows
                                                and the M4 and M6 tracks meet)
column           115.614 x 898.56 um            eight walkers abutted, west R0, east MY
spine            48.546 um                      1,216 return wires (76 a walker) at 75% of the
                                                M5 and M7 tracks left by the straps
foot             86.40 um                       940 crossing wires at 75% of the M4 and M6
                                                tracks (36.4 um), plus the cells under the arm
                                                at their final area and 50% utilization
                                                (42.1 um), rounded up to 8.64 um
notch            100.02 um wide                 the setup unit
die              379.836 x 987.120 um           the sum of the above, 374,944 um2 against the
                                                goal of 382,000 um2
================ ============================== ==============================================

The foot's horizontal tracks carry two loads: the wires that cross it and
the nets of its own cells. Their heights are therefore added rather than
compared. The crossing wires west of the spine are the quad returns of the
four western ports (half the 1,168 quad pins) and the broadcast into the
west column's first walker (356 south pins). The cells under the arm are
everything but the spine stages, intake and setup. They come to
4,463 um2 at synthesis with every flip-flop counted at its scan twin, and
we add 32% for placement repair, the tree and the hold repair of the tree
and of the routed top, the growth of run M's top from synthesis to its
final database (the tree stage alone added 22% on run P). Intake and setup
sit under the notch, where their 1,313 um2 need 34.7 um, less than the foot
under the arm. A foot sized by the larger term alone (43.2 um in runs M and
N) left the router's first pass with most of its markers on M4 in the foot.

The foot is placed by the data flow, each unit fenced during global
placement and found as the module instance behind its pins:

- intake along the link pins under the notch, and setup below it;
- dispatch, whose launch register drives both columns' first walkers, in a
  band along the top of the foot under the columns and the spine;
- the foot registers of every walker's return, credit, idle and grant under
  the spine, just below dispatch;
- each port's lane FIFOs and port register on the south edge under the
  port's pins;
- each spine stage beside its walker's quad pins.

The plan's 80 um walker came from the 26,000-cell estimate. The walker
synthesizes to about 56,000 cells, so the column is 898.6 um high and the
walkers' spine registers sit up to about 0.9 mm from the foot. The repeated
spine wire costs about 60 ps per 100 um at SS, which is why the quad
return, the grant, the credits and the walkers' idle each take a register
at the foot end of the spine.

Walker pins face the data flow. The broadcast and scan inputs are on the
south edge and their outputs on the north edge, on M5, each output at the
same offset, layer and width as its input, so an abutted column connects
pin to pin. The spine side carries ``clk``, ``rst_n``, ``scan_en``,
``walker_id``, the quad port, ``credit`` and ``idle`` on M4 and M6. The
top's link pins are on the foot's north edge inside the notch, and the quad
ports, clock, reset, scan and ``idle`` on the south edge, the ports in port
order under the arm.

Routing uses M1 to M6 in the walker and M1 to M7 in the top. M8 and M9
carry power only.

Budgets
-------

Each register-to-register crossing between the levels is split so that the
two sides' delays add up to at least 970 ps, the period less the setup
uncertainty. The walker's ports are registered on both sides, so each side
gets 500 ps of external delay and 470 ps of its own.

================================= ======== ======== ====== ===================================
walker port                       input    output   load   reason
================================= ======== ======== ====== ===================================
``bcast_in_*``, ``bcast_out_*``   500 ps   500 ps   4 fF   abutted hand-off, register to register
``quad_valid``, ``quad_data``              500 ps   10 fF  capture register in the spine
``quad_ready``                    300 ps                   ready register in the spine, 670 ps
                                                           left for the stall fan-out
``credit``, ``idle``                       500 ps   10 fF  spine registers
``rst_n``, ``walker_id``,         500 ps                   spine registers and ties
``scan_en``
``scan_in``, ``scan_out``         700 ps   300 ps   4 fF   the chain leaves through a lockup
                                                           latch that opens at the falling edge
================================= ======== ======== ====== ===================================

The top's link and quad ports take the delays of the requirements, and
its other ports the link's. ``quad_ready`` passes one mux level before a
register, and every input of the top is driven by a
``BUFx4_ASAP7_75t_R``.

================== ================================= ======== ======== ======
interface          ports                             func     shift    load
================== ================================= ======== ======== ======
triangle link      ``tri_valid``, ``tri_data`` in;   400 ps   2.0 ns   4 fF
                   ``tri_ready`` out
quad ports         ``quad_ready`` in;                550 ps   2.0 ns   10 fF
                   ``quad_valid``, ``quad_data`` out
reset              ``rst_n`` in                      400 ps   2.0 ns
status             ``idle`` out                      400 ps   2.0 ns   4 fF
scan               ``scan_en``, ``scan_in`` in;      400 ps   2.0 ns   4 fF
                   ``scan_out`` out
================== ================================= ======== ======== ======

The delays in both tables are maximum external delays, and the minimum is
0 on every port. Shift mode runs ``clk`` at 10 ns with 2.0 ns on every
port of both levels. Both modes carry 30 ps of setup and 10 ps of hold
uncertainty and 5% derates, early and late, on cells and nets.

Timing views
~~~~~~~~~~~~

The top is timed on the walker's Liberty views, one for each of SS, TT and
FF. Each input has a setup and a hold check against ``clk``, and each
output has a late clock-to-output arc and an early twin
(``min_delay_flag``) that binds hold. The top's ``-cell_delay`` derate
scales a macro's delay arcs but never its check arcs, so the two kinds
carry the derates differently:

- Clock-to-output arcs are nominal, timed with the derates unset. The top
  scales each of them by its own late or early factor, which gives the
  flat figure, since every cell and net on such a path is derated alike.
- Setup and hold checks hold the derates already. They are timed under
  the SDC's derates from the walker's pins to its registers, late data
  against the early clock for setup and early data against the late clock
  for hold.
- No check takes credit for clock reconvergence inside the walker. A port
  path shares none of the walker's tree with the top's end of the path,
  so flat timing removes no pessimism there either.

We apply 0.95 early and 1.05 late with ``set_timing_derate -cell_delay``
and ``-net_delay`` at the top, as the views assume, and set no
``-cell_check`` derate on the walker instances, since it would derate the
checks twice. A chip that times the block under other derates must have
the views written again under its own (the derates of the SDC that
``walker_abstract.tcl`` reads). ``walker-views-check`` times the views and
the walker's extracted netlist under the top's derates and holds them
within 10 ps on every port path.

Clocking
--------

``clk`` enters on the south edge of the foot below the spine. The top's
trunk runs up the middle of the spine to the center of the walker rows and
splits there into halves of the rows, then quarters, then single rows, so
every walker clock pin sits behind the same buffers and the same lengths of
wire. The top's own flip-flops hang off taps on the same trunk, and each tap
is delayed until its flip-flops see the clock when the walkers' own do.

===================================== ======= ===========================================
budget                                limit   plan
===================================== ======= ===========================================
insertion to any flop in the block    595 ps  at most 560 ps, flat on extracted parasitics
skew block-wide                       100 ps  at most 80 ps, flat on extracted parasitics
walker clock pins                             within 10 ps of each other at SS and FF
insertion inside a walker             350 ps  what the walker pins leave of 560 ps
skew inside a walker                  80 ps
===================================== ======= ===========================================

These are measured on the flat layout by the project's own scripts, since
the sign-off command counts only one level's registers. The arrivals
measured on the trunk below, and the runs that measured them, are in the
integration notes (Clock). Every routed top on this trunk that was timed
flat (runs T, V and W) put the latest flop beyond both the plan and the
limit.

Every trunk buffer is a BUFx16f (SLVT), and each run of the trunk is cut
into equal steps of at most 150 um, with a repeater between steps. Each
split has a buffer for each direction, since one buffer that drives both
directions doubles its load. The tree step estimates every net between
clock buffers at 15.1 ohm/um and 0.123 fF/um, the trunk's own figures on
the extraction of run R, and a net into register or walker clock pins at
the signal wire's figure. The extraction rules give M6 and M7 their
minimum-width resistance at any width, so the trunk's wide rule lowers its
coupling but not its resistance. On that estimate 150 um gave the earliest
walker pins of the spacings tried (120, 150, 200 and 300 um, run S).

Every walker pin lies about 950 um of trunk from the root, behind nine
buffers. The stages below follow from the trunk script's rules on the
floorplan above, with each walker's clock pin at half its height.

============================================ ===== ======================================
stage on the way to a walker pin             count wire that it drives
============================================ ===== ======================================
root buffer at the ``clk`` pin               1     134 um up the spine
repeaters up to the center                   3     134 um each, the last to the center
center split                                 2     112 um
repeater after the center split              2     112 um
half split                                   4     112 um
quarter split                                8     56 um to the row node, then 23 um
                                                   across to each pin buffer
pin buffer beside the walker                 16    about 2 um into the walker pin
============================================ ===== ======================================

The spine's flip-flops beside walker row k take row k's taps, both those of
the walker's own spine stage and those that are placed at that row's height.
The taps hang on the row's node beside the walker pin buffers, so the trunk
is common to both ends of every crossing between a walker and its spine
stage. The foot's run leaves the trunk beside its last repeater below the
center, through a buffer of its own, and runs back down the spine, where it
splits into the west, east and notch bands, each band's run with its own
buffer. Its runs are trunk wire and trunk buffers, which scale between
corners as the walkers' path does.

Each tap drives a tree of BUFx12f, the walker tree's own buffer, and is
delayed with BUFx12f cells to the walkers' mean register arrival, the
walker pins plus the mean of the view's shortest and longest tree path.
Clock gates have taps of their own. Every gate of a tap but the latest gets
delay cells at its clock input first, so that the tap's gated flip-flops
come together before the tap is delayed.

The tree builder's ``-repair_clock_nets`` is not used. It takes every net
above the taps for the wire from the clock pin to a tree root and splits the
runs that exceed its own length limit.

Power grid
----------

The walker's grid is the M1 rails with M2 follow pins and M5 and M6 straps,
with its supply pins on M6. The top drops from an M8 and M9 mesh through M7
onto the walkers' M6 pins and its own rows. The drops of the two levels
add, so the static drop limit of 3% per rail is shared as 2.0% for the
top, to the walker pins, and 1.0% inside the walker.

Scan
----

Each walker has four chains. Each enters on the south edge and leaves on the
north edge, so an abutted column forms four long chains, and the top adds
two of its own. Their ports are given in the Huacho-RAST interface note (Top
ports). The project's own odb scripts swap the flip-flops for scan
flip-flops after the floorplan and stitch the chains by location after
global placement, with a lockup latch at each chain's end. ASAP7's scan
flip-flops have only an inverted output, so a chain with an odd number of
flip-flops gets one inverter at its end and every chain passes its data
unchanged. In the RTL the first walker of each column takes its chain inputs
from the top's scan ports too, so that the RTL and the layout agree on every
walker pin.

RTL freeze
----------

The RTL is frozen at commit 042cd5c, the walker RTL that was taken to GDS.
Every later RTL change cites the report, review finding or failing test
that needs it. The mutant analysis found terms in ``walker_step`` that no
input can select (two of the five upper sign candidates, and a stack flag
that always equals ``down_valid``). They are removed in this rebuild of the
walker. A k-induction proof (``check-step-equiv`` in ``flow/checks.mk``)
shows that the engine without them matches the frozen engine from a reset,
with free inputs and every register starting at an arbitrary value:

- ``tile_pop``, ``issue`` and ``busy`` agree in every cycle after the first
  reset cycle.
- The stamp outputs agree in every cycle in which ``issue`` is high.
  ``walker_sample`` registers them on every clock, but only a stamp sent
  with ``issue`` reaches ``result_valid`` and the quad port.

Changes after the freeze:

============ ===================================================== ==========================================
commit       change                                                cited
============ ===================================================== ==========================================
e2c06b1      ``count`` in ``rast_dispatch`` as a packed array      run M's whole sign-off run, ``rtl``
             (synthesis had made the unpacked array a widened      check: 950 registers paired wrongly
             memory with renamed flops)
e2c06b1      first walker of each column on ``scan_in[7:0]``       run M's whole sign-off run, ``equiv`` and
                                                                   ``rtl`` checks: 8 walker scan inputs
54e83d5      ``upper - 2`` and ``upper + 2`` sign terms and        record "Top mutants on a second draw",
             ``saved_down`` removed from ``walker_step``           survivors 0 and 21, and the equivalence
                                                                   proof ``check-step-equiv``
============ ===================================================== ==========================================
