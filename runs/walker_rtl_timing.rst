Walker RTL timing and size
==========================

These runs change the walker's RTL only. Each one is ``make -f flow/flow.mk
walker-place`` in its own folder with the committed flow settings (area ABC
script, 4 threads), timed with ``walker-timing`` on the placed database:
slow corner, placement parasitics, ideal clocks, the committed functional
constraints. The goals were a placed WNS no worse than -50 ps at SS, better
-20 ps, and a cell count well under the 52,000 ceiling. Every RTL that went
into a run passed the walker bench first.

Results
-------

=========== ======== ======== ========= ========= ======== ======= ======= =======
run         synth    placed   WNS SS    TNS SS    failing  SLVT    latency top fill
            cells    cells    (ps)      (ns)      ends     placed  (clk)   (px/clk)
=========== ======== ======== ========= ========= ======== ======= ======= =======
start       71,560   72,283   -49.4     -2.53     133      25.8%   7       60.86
v4          57,713   66,599   -232.0    -64.52    672      15.4%   9       --
v7          63,353   64,579   -25.7     -0.68     95       23.3%   9       --
v12         62,018   64,668   -28.4     -1.57     162      22.1%   9       --
v15         58,498   61,263   -32.9     -1.87     178      20.2%   9       60.85
v16         55,794   57,255   -58.4     -3.64     202      17.2%   9       --
v17         57,254   57,921   -30.6     -1.14     98       21.1%   9       60.85
v19         56,253   57,535   -40.8     -2.28     158      19.5%   9       60.85
=========== ======== ======== ========= ========= ======== ======= ======= =======

Placed cells leave out taps. The fast corner met setup in every run with
137 ps to spare. v19 is the RTL now in the tree. It differs from v17 only
in not keeping bits 3:0 of E0 (see below) and, after its run, in the order
of two statements in the queue.

Starting point
--------------

The start is the walker of run 4 in the walker placement record. Two
register groups failed, both into the triangle queue::

    -49.4 ps     28 endpoints  u_tiles.p00 -> u_queue.entry
    -37.1 ps    105 endpoints  position -> u_queue.entry

The first is the tile decision: two 47-bit probe sums (tile and row) feed
the take decision, which then fans out to every queue entry and triangle
register. The second is the registered ``walker_id`` through the compare
and the 3 x 22-bit product that the queue added on its write path.

Tile stepper
------------

We keep the probe values at the probes themselves (the current tile probe,
the first tile of the row, and the row probe's signs in ``row_pass``), so
the decision reads register sign bits only. A triangle now spends two
clocks before its first decision: the first clock forms the first tile
probe from E0 in one sum (own tile offset, probe corner and sample margin
together), and the second forms the first row probe with the run to the
last own tile. Every later step is one adder per edge (next tile or next
row, selected by ``row_end`` from registered flags) and one sign sum for
the next row probe. The queue now stores the broadcast fields and the own
tile range only, with no wide arithmetic on its write path, and both
queues are written and read in turn, so neither take nor the engine's pop
reaches a data enable. The traversal order and the step costs are those of
the specification, and the bench's exact gap and first-quad checks pass.

Bits 8:0 of every probe value are fixed within a triangle, because every
step adds a multiple of 2^9. The stepper, the tile queue and the stamp
engine therefore carry bits 46:9, and bits 8:4 travel once per triangle to
the sample stage (bits 3:0 are dropped, see below).

Stamp engine
------------

Every increment inside a tile is below 2^23, so the candidate sums are
formed on bits 23:0, and the carry out, less the increments' sign
extensions, moves bits 37:24 by -2 to 2. The five possible sign bits of
the upper part are found once per base. No engine path failed in v7, v12,
v15, v17 or v19. v16 had one group at -26.1 ps (``u_step.stamp_b ->
u_step.down_stack``).

Sample stages
-------------

The first try (v4) formed the sample offsets and the 25-bit sample carries
with ripple carries to save cells. It failed by 186 ps, since a ripple
carry at SS costs about 42 ps a bit in MAJx2::

    -186.5 ps     15 endpoints  u_sample.negate_1 -> u_sample.result_mask
    -176.1 ps     17 endpoints  u_sample.low_1 -> u_sample.result_mask
    -110.4 ps    113 endpoints  u_step.stamp_a -> u_sample.offset_1

v4 also moved per-triangle arithmetic onto the take path and chained two
wide adders on the first probe, which gave the -232 ps shown above. The
sample stages now keep the split of the original design: the offsets (with
a Brent-Kung carry) and the pixel-0 value in the first clock, the pixel
sums and the low twelve carries (looked ahead over groups of four bits) in
the second, and the upper carries before the emit buffer. The center
offset, which depends only on the gradients and the sample count, is
folded into the first stage's sum instead of being carried as a 33-bit
field, and the engine passes the gradient signs and a one-hot sample
margin from registers.

Bits 3:0 of E0
--------------

Every term added to a probe or pixel value after E0 is a multiple of 16,
and a sample passes exactly when bits 46:4 of its value are at least zero,
so bits 3:0 of E0 never reach a result. v17 still carried them, and the
mutant draw on v17 left one survivor that no bench can catch::

    survivor 8 (all): u_queue.head_e0[97] stuck at 0 in 'memwr_v2', in the logic of u_tiles.low

v19 keeps bits 46:4 in the queue and bits 8:4 of the triangle's low part in
the stepper, the tile queue and the engine. The draw on v19 caught every
mutant (``mutants_percent`` 100, ``control_mutants_percent`` 100).

Remaining paths
---------------

The first probe and the entry probe share one 47-bit adder per edge in the
stepper, and all of v19's failing endpoints are on it::

    -40.8 ps     50 endpoints  u_tiles.c0 -> u_tiles.tile_probe
    -38.6 ps     84 endpoints  u_tiles.c0 -> u_tiles.tile_entry
    -18.7 ps     14 endpoints  u_tiles.first_probe -> u_tiles.tile_probe
    -16.2 ps     10 endpoints  u_tiles.first_probe -> u_tiles.tile_entry

The adder sums eleven terms in both uses. Separate adders would cost about
2,700 cells and keep the eleven terms of the entry probe, so they would not
shorten it. Between v15 and v19 the same logic moved by up to 30 ps from
one synthesis to the next (v16's worst path was the sample's first stage,
which v17 fixed without a structural change, and v19 lost 10 ps against
v17 on the adder while removing only constant bits), so WNS figures within
about 10 ps of each other do not rank the RTL.

Latency
-------

The pipeline case now gives its quad after edge t + 9, against t + 7
before and the limit of t + 10. The stages on the path are: broadcast
register, queue, tile take, first tile probe, first row probe, tile queue,
stamp engine, two sample stages and emit. The half-screen case of the
bench takes 137 cycles to its first quad (135 before). The fill workload
of the top bench gives 60.85 pixels per clock (60.86 before).

Size
----

The synthesized walker went from 71,560 to 56,253 cells and from 5,489 to
4,674 flip-flops, still above the 52,000 ceiling with this flow. The cell
count depends on the ABC script as much as on the RTL. With our own
synthesis script that repeats the flow's steps (not the flow itself), the
area script gave 69,306 cells for the starting RTL and 59,698 for v14, an
earlier form of the current RTL, and the speed script gave 50,288 for the
starting RTL and 49,474 for v9. The flow itself gave 46,023 for v17 with
the speed script (below). For the starting RTL the area script's netlist
holds 10,420 INVx1, 8,032 NOR2x1 and 1,683 MAJx2 cells, the speed script's
3,251, 1,940 and 4,411, so its carries are built from small gates.

Speed script
------------

To see what the other ABC script would give, we placed v17 once with
``ABC_AREA = 0`` (a scratch configuration that includes the committed one
and changes that variable alone; the committed flow is unchanged). It
synthesized to 46,023 cells and placed at 51,413, but missed by 159 ps,
on the same shared stepper adder, the sample's first stage and the mask
into the emit counters::

    -159.0 ps     52 endpoints  u_tiles.r0 -> u_tiles.tile_entry
    -142.5 ps      3 endpoints  u_sample.upper_2 -> u_emit.outstanding
    -126.8 ps     48 endpoints  u_step.stamp_margin -> u_sample.e_1

So neither script gives both goals with this RTL: the area script meets the
placed timing goal at about 56,000 cells, the speed script the cell ceiling
at -159 ps.

Not checked
-----------

- Hold, clock tree, routing and everything after placement.
- Coverage and gate-level simulation of the walker bench.
