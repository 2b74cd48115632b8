Huacho-RAST interface note
==========================

Huacho-RAST takes triangles from the setup unit on one 384-bit valid/ready
link and returns covered 2x2-pixel quads on eight 144-bit valid/ready ports,
one per shader core. Inside, sixteen copies of the hardened walker
``rast_walker`` are fed by a broadcast chain and return quads to the top
``huacho_rast``. This note gives every port of both levels, the bit packing
of every packet, the coverage rule and what happens wherever requests meet.
The function and the pipeline are in the Huacho-RAST specification.

All ports are synchronous to the rising edge of ``clk``. A transfer on a
valid/ready interface happens at a rising edge where both valid and ready
are high. Bit 0 of every field is its least significant bit.

Top ports (``huacho_rast``)
---------------------------

=================== ===== ========= ==============================================
port                dir   width     meaning
=================== ===== ========= ==============================================
``clk``             in    1         core clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
``rst_n``           in    1         reset, active low, synchronous to ``clk``
``tri_valid``       in    1         the setup unit offers a packet
``tri_ready``       out   1         the block takes the packet at this edge
``tri_data``        in    384       triangle or configuration packet
``quad_valid``      out   8         port n offers a beat
``quad_ready``      in    8         shader core n takes the beat
``quad_data``       out   1152      port n is bits ``144n+143:144n``
``idle``            out   1         no accepted packet or quad is unfinished
``scan_en``         in    1         scan shift enable, 0 in ``func``
``scan_in``         in    10        scan chain inputs
``scan_out``        out   10        scan chain outputs
=================== ===== ========= ==============================================

Chains 0 to 3 run through the west column of walkers, 4 to 7 through the
east column, and 8 and 9 through the top's own flip-flops. In the RTL the
scan outputs are tied low, ``scan_in[9:8]`` are unread, and
``scan_in[7:0]`` reach the first walker of each column, whose RTL does not
use them. Scan flip-flops and the chains are added in the layout.

Walker ports (``rast_walker``)
------------------------------

=================== ===== ========= ==============================================
port                dir   width     meaning
=================== ===== ========= ==============================================
``clk``             in    1         core clock
``rst_n``           in    1         reset, active low, synchronous, from the top's reset pipeline
``walker_id``       in    4         position of this copy, tied in the top
``bcast_in_valid``  in    1         broadcast word present
``bcast_in_dest``   in    8         destination rows, bit r for the walker in row r
``bcast_in_data``   in    343       broadcast triangle
``bcast_out_valid`` out   1         ``bcast_in_valid`` one cycle later
``bcast_out_dest``  out   8         ``bcast_in_dest`` one cycle later
``bcast_out_data``  out   343       ``bcast_in_data`` one cycle later
``quad_valid``      out   1         the walker offers a quad
``quad_ready``      in    1         the top takes the quad
``quad_data``       out   72        quad lane, see below
``credit``          out   1         one-cycle pulse as a triangle leaves the queue
``idle``            out   1         the walker holds no triangle and no quad
``scan_en``         in    1         scan shift enable
``scan_in``         in    4         scan chain inputs, south edge
``scan_out``        out   4         scan chain outputs, north edge
=================== ===== ========= ==============================================

Walker id is ``8*column + row``. Column 0 is west, row 0 is at the foot.
The walker's interleave position is ``i = walker_id[1:0]`` and
``j = walker_id[3:2]``, and its row in the column is ``walker_id[2:0]``.
The walker in row r of a column keeps a broadcast word when
``bcast_in_valid`` is high and ``bcast_in_dest[r]`` is set.

Coordinates and the edge function
---------------------------------

The screen is 8192 x 8192 pixels. Pixel (x, y) covers [x, x+1) x [y, y+1),
with y growing downward. Positions inside the block are in 1/256 pixel:
X = 256x + dx and Y = 256y + dy. Each edge is E(X, Y) = A*X + B*Y + C with
A and B signed 22-bit and C signed 46-bit, and the inside of the triangle is
where every edge is positive.

A sample at (X, Y) is covered when, on each of the three edges, E > 0, or
E = 0 and the edge is a top or a left edge. An edge is left when A > 0, and
top when A = 0 and B > 0. This is the top-left fill convention of the PS1
GPU, in which right and bottom edges are excluded (psx-spx, "GPU Rendering
Attributes", as cited in "The PlayStation GPU command set as an ISA",
section on the reference rasterizer).

A pixel is drawn when it lies inside the clipped box (the triangle's box
intersected with the scissor, both inclusive) and at least one of its
samples is covered. Edge values outside the clipped box never produce a
quad.

Sample positions
----------------

The sample count is 1, 4 or 8, with the standard positions of the Vulkan
specification (chapter "Rasterization", section "Multisampling", table
"Standard sample locations"), which are also the Direct3D standard
multisample patterns. They are given here in 1/16 pixel from the pixel's
top-left corner, so sample s of pixel (x, y) lies at
X = 256x + 16*sx, Y = 256y + 16*sy.

======= ========================================================
count   (sx, sy) for s = 0, 1, ...
======= ========================================================
1       (8, 8)
4       (6, 2) (14, 6) (2, 10) (10, 14)
8       (9, 5) (7, 11) (13, 9) (5, 3) (3, 13) (1, 7) (11, 15) (15, 1)
======= ========================================================

Triangle link packets
---------------------

Bit 0 of ``tri_data`` gives the kind: 0 for a triangle, 1 for a
configuration packet. Bits not listed are ignored.

Triangle packet:

=========== ========= ====================================================
bits        field     meaning
=========== ========= ====================================================
0           kind      0
16:1        tag       returned with every quad of the triangle
29:17       x0        box left, pixels
42:30       y0        box top
55:43       x1        box right, inclusive
68:56       y1        box bottom, inclusive
158:69      edge 0    A at 90:69, B at 112:91, C at 158:113
248:159     edge 1    A at 180:159, B at 202:181, C at 248:203
338:249     edge 2    A at 270:249, B at 292:271, C at 338:293
=========== ========= ====================================================

A box with x0 > x1 or y0 > y1 is empty.

Configuration packet:

=========== ========= ====================================================
bits        field     meaning
=========== ========= ====================================================
0           kind      1
13:1        sx0       scissor left, pixels, inclusive
26:14       sy0       scissor top
39:27       sx1       scissor right, inclusive
52:40       sy1       scissor bottom, inclusive
54:53       samples   0: 1 sample, 1: 4 samples, 2 or 3: 8 samples
=========== ========= ====================================================

After reset the scissor is (0, 0) to (8191, 8191) and the sample count is
one. A configuration packet applies to every triangle accepted after it and
to none accepted before it.

Broadcast word
--------------

The top launches one broadcast word per column. ``bcast_in_data`` holds the
clipped triangle, already biased for the fill rule and referred to the
origin of its 64 x 64 pixel interleave period.

=========== ========= ====================================================
bits        field     meaning
=========== ========= ====================================================
15:0        tag
28:16       x0        clipped box left, pixels
41:29       y0        clipped box top
54:42       x1        clipped box right, inclusive
67:55       y1        clipped box bottom, inclusive
69:68       samples   0: 1, 1: 4, 2: 8
160:70      edge 0    A at 91:70, B at 113:92, E0 at 160:114
251:161     edge 1    A at 182:161, B at 204:183, E0 at 251:205
342:252     edge 2    A at 273:252, B at 295:274, E0 at 342:296
=========== ========= ====================================================

E0 is the 47-bit signed edge value at the corner
(X, Y) = (256 * (x0 & ~63), 256 * (y0 & ~63)), computed from the biased
constant: C - 1 for an edge that is neither top nor left, C otherwise.
With that bias, a sample is covered on an edge exactly when the edge's
value there is at least zero. The box in the word is never empty.

Quad lane and quad port
-----------------------

A quad lane is 72 bits:

=========== ========= ====================================================
bits        field     meaning
=========== ========= ====================================================
31:0        mask      bit 8p + s is sample s of pixel p
43:32       stamp x   pixel x of the quad's left column, divided by 2
55:44       stamp y   pixel y of the quad's top row, divided by 2
71:56       tag       the triangle's tag
=========== ========= ====================================================

Pixel p of a quad is 0 top-left, 1 top-right, 2 bottom-left and
3 bottom-right. Bits of samples beyond the sample count are zero, and so
are the bits of pixels outside the clipped box.

Port n of ``quad_data`` carries lane 0 in bits ``144n+71:144n`` and lane 1
in bits ``144n+143:144n+72``. Lane 0 comes from walker n (west column,
row n) and lane 1 from walker 8 + n (east column, row n). A lane whose
mask is zero carries no quad. When ``quad_valid[n]`` is high, at least one
lane of port n carries a quad.

Which walker draws a pixel
--------------------------

Pixel (x, y) lies in tile (x >> 4, y >> 4). The tile belongs to the walker
with i = (x >> 4) mod 4 and j = (y >> 4) mod 4, whose id is 4j + i. Its quads
leave on port ``id mod 8`` in lane ``id div 8``. A quad never spans two
tiles, so every quad has exactly one walker.

Flow control
------------

Triangle link
   A packet transfers at an edge where ``tri_valid`` and ``tri_ready`` are
   both high. The setup unit may change or withdraw a packet that has not
   transferred. ``tri_ready`` is a register output and never depends on
   ``tri_valid`` in the same cycle. The block takes at most one packet per
   clock. It drops ``tri_ready`` only when a triangle cannot move on. A
   triangle waits in the dispatch stage until every walker that it needs
   holds a credit. Otherwise ``tri_ready`` is low only in the window of a
   reset (see Reset).

Quad ports
   A beat transfers at an edge where ``quad_valid[n]`` and ``quad_ready[n]``
   are both high. Once ``quad_valid[n]`` is high, it and both lanes of
   ``quad_data`` stay unchanged until the transfer or a reset. Both lanes
   move together. The block never holds a quad back to wait for the other
   lane, so a quad that arrives after a beat has been offered goes in a
   later beat. A port whose core is always ready takes one quad from each
   of its walkers per clock.

Walker quad port
   The same rules as a top quad port, for one lane. ``quad_ready`` comes
   from a register in the top.

Broadcast
   The broadcast has no back pressure. The walker keeps every word that is
   addressed to it. The top sends a walker a triangle only while the walker
   holds a credit. Each walker starts with two credits, and ``credit``
   pulses for one cycle each time a triangle leaves its queue. A walker
   given a third triangle before a credit has come back behaves in an
   undefined way.

Outcomes where requests meet
----------------------------

============================================ =====================================================
case                                         outcome
============================================ =====================================================
configuration packet behind queued triangles the queued triangles keep the scissor and sample count
                                             that were in force when each was accepted, whatever
                                             waits ahead of them
two lanes of one port ready in one cycle     both go in one beat
only one lane has a quad                     the beat carries it, and the other lane's mask is zero
one lane's walker stalls                     the other lane still moves every cycle
back pressure on port n                      the walkers of row n stop after their buffers fill,
                                             and their quads are held, never dropped. Other ports
                                             go on until the link stops at a triangle that needs a
                                             walker of row n without a credit. Then every port
                                             stops once its own walkers have finished
two triangles cover one pixel                its quads leave in link order, since one walker draws
                                             the pixel
quads of different walkers                   order between them is free, also on the two lanes of
                                             one port
quads of one triangle in one walker          they leave in the walker's traversal order, which is
                                             free to the receiver
two triangles in one walker                  every quad of the earlier triangle leaves before any
                                             quad of the later one
every quad of a triangle                     exactly once, on the port and lane of its walker
empty clipped box                            the triangle is accepted and gives no quad
stamp with no covered sample                 no quad
============================================ =====================================================

Reset
-----

``rst_n`` is sampled at rising edges of ``clk``. Let a be the first edge
that samples it low and b the last, so that edge b + 1 samples it high. A
one-cycle pulse has a = b.

- Every triangle accepted up to and including edge a, and every quad not
  transferred by edge a, is dropped. No quad of a dropped triangle ever
  leaves the block.
- ``tri_ready``, every ``quad_valid`` and ``idle`` are low after every edge
  from a to b + 5. No packet and no quad transfers at edges a + 1 to b + 6.
- ``tri_ready`` and ``idle`` are high after edge b + 6. The first packet
  can transfer at edge b + 7, and it may be offered earlier.
- The scissor returns to the whole screen and the sample count to one.
- A packet accepted at edge a + 1 or later is processed normally after the
  reset; none is accepted before edge b + 7.

A reset that starts before edge b + 7 of an earlier one replaces it, and
every edge above counts from the later reset.

The walker registers its ``rst_n`` pin once. For a walker whose pin is
sampled low at edges a to b, ``quad_valid``, ``credit`` and ``idle`` are low
after every edge from a + 1 to b + 1, and its state is cleared at those
edges. Broadcast words sampled at edges a to b + 1 are not kept. A word
sampled at edge a is captured, but the queue that would take it is cleared
at edge a + 1, so it is dropped and returns no credit. The first word that
the walker keeps is one sampled at edge b + 2. The broadcast
register's valid bit is cleared at the same edges, so ``bcast_out_valid``
is low after them, while ``bcast_out_dest`` and ``bcast_out_data`` keep
passing along. A word in the chain therefore never reaches a walker after
a reset, however short. The top delivers ``rst_n`` to
every walker three edges after its own pin, and clears its own triangle,
credit and quad registers at the same edges as the walkers, so the whole
block is cleared at edges a + 4 to b + 4.

Idle
----

``idle`` is a register output. It is low after edge t + 1 for every packet
accepted at edge t, and stays low until every quad of every triangle
accepted so far has transferred on its port. It then rises within 16 cycles
if no packet arrives, provided that every walker's traversal ends at its
last quad. Where a walker still visits stamps, tiles or tile rows without a
covered sample after its last quad, that work comes on top of the
16 cycles, at most one cycle for each visit. For a triangle that gives no
quad, the 16 cycles count from edge t + 25, where t is the edge that
accepted it. ``idle`` is never high while a triangle is still in the
broadcast chain, in a walker or in the return path, or while a quad waits
on a port. The walker's ``idle`` follows the same rule for the triangles
addressed to it and its own quad port.

Latency
-------

The walker's latency is its pipeline depth: an idle walker with an empty
queue and a ready quad port, given a triangle whose first own tile in scan
order is accepted and whose entry stamp has a covered sample, drives that
quad on ``quad_*`` within 10 cycles: if ``bcast_in_*`` carries the triangle
at edge t, ``quad_valid`` is high with that quad after edge t + 10 at the
latest. Rejected tile rows, rejected tiles and search steps each add one
cycle as traversal work.
