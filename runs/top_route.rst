Top clock tree and routing
==========================

Run E of the top placement record continues here with its own clock
structure, timing repair and routing. The walker enters through views
written from the walker's clock tree database for the first tree, and
through the views of the routed walker from then on.

Clock structure
---------------

``top_clock_trunk.tcl`` builds the trunk before the tree builder runs, and
``top_cts.tcl`` delays the taps and repairs timing after it.

- The trunk starts at a buffer beside ``clk`` on the south edge and runs up
  the spine's middle to the point halfway between the clock pins of rows 0
  and 7. From there it splits into halves of the rows (rows 0 to 3 and 4 to
  7, then pairs) until every row has a node level with its two walker clock
  pins, which it drives over equal wires. Repeaters are BUFx16f (SLVT) at
  most 150 um apart, 38 buffers in all.
- Each row node also drives a tap for the registers of that row's spine
  stages and the other top registers that lie beside it in the spine.
- The foot's registers are split into bands (under the west column, under
  the east column, under the notch), and the registers behind each band's
  clock gates get a tap of their own, since a gate adds its delay to theirs.
- The tree builder gets the 13 taps and the outputs of the 83 clock gates
  with ``-clk_nets`` and leaves the trunk alone.
- Each tap is then delayed by a chain of BUFx2 cells until its registers'
  mean arrival matches the walker pins' arrival plus the mean of the
  walker's internal clock path (from its slow Liberty view).

Figures after the tree and its repair, slow corner, placement parasitics:

============================== ==================== ====================
figure                         CTS-stage view       routed view
============================== ==================== ====================
walker internal clock path     167.6 to 199.8 ps    160.3 to 191.9 ps
walker clock pins              502.5 to 502.9 ps    500.3 to 501.3 ps
top registers                  668.8 to 782.1 ps    681.4 to 781.5 ps
setup WNS                      -8.4 ps              -22.7 ps
hold WNS                       -62.4 ps             -83.3 ps
top cells                      53,424               49,960
============================== ==================== ====================

The first column is the tree that we built before the routed walker's views
existed. In it 23 registers in the middle of the spine (the reset
pipeline's middle stage and the walker idle flags) were put on foot taps
and came 350 ps early, so ``report_clock_skew`` read 453 ps. Those
registers now go to the row beside them. The second column is that tree.

Both trees were balanced at the slow corner: after the delay chains every
tap's mean lies within 20 ps of the walkers' registers (rows 657 to 699 ps,
foot bands 630 to 727 ps, walker registers about 661 to 693 ps).

Hold at the fast corner
-----------------------

The repair after the tree found 8,064 endpoints failing hold, left the
worst at -83.3 ps, and grew the top from 37,321 to 49,960 cells, 11,800 of
them new buffers, most of those for hold. The worst path shows why::

    clock_foot_east_gates_delay_1_15/Y (BUFx2)        251.2   launch, fast corner
    u_setup/word[163]/CLK                             370.3
    clock_row_0_registers_delay_1_3/Y (BUFx2)         433.7   capture, fast corner
    u_dispatch/launch_data_n[163]/CLK                 497.4
    slack (VIOLATED)                                  -83.3

At the slow corner both registers see the clock at about 680 ps, but the
foot taps reach that through 15 to 18 delay cells from the root, and the
row taps through the trunk's wires and large buffers. Cell delay falls to
about 45% at the fast corner and the trunk's wire delay much less, so the
foot arrives 127 ps before the spine there. The delay chains balance one
corner only. The foot's taps should instead hang off a run from the
trunk's center, like the walkers, with the bands split at its end, so that
both sides are mostly the same wire and buffer. A first tree built that way
(one foot tap at the end of a run from the center) came 66 ps late at the
slow corner, because the foot's own tree under a single tap was twice as
deep as a row's. With the bands its trees are about 115 ps deep, which
should bring it within a delay cell or two of the walkers. This is not
done yet.

Insertion and skew
------------------

- The trunk alone brings the walker pins to 500 ps, with the clock estimated
  as M5 wire. Trials of the repeater (BUFx12f at 100 um, BUFx16f at 120 and
  150 um, BUFx24 at 200 um, inverters) all gave 375 to 410 ps to the row
  nodes with M7 wire, so about 0.43 ps per um from the clock pin at the
  slow corner. The farthest walker pin lies 886 um from ``clk``.
- With the walker's own 160 to 192 ps, its registers see the clock at 661 to
  693 ps, and the top's registers lie at 681 to 782 ps. This misses the
  specification's 595 ps for every register of the block. The plan's split
  (250 ps of trunk and 250 ps in the walker) does not hold for a root on
  the south edge at this distance.
- The block-wide spread is about 100 ps at placement parasitics (630 to
  727 ps at the balancing, 661 to 782 ps after repair). The widest tap is
  the east band's clock gates (97 ps), where the intake's link registers
  come last.
- The 16 walker clock pins lie within 1 ps of each other.

These figures come from the flow's own timer with placement parasitics and
from ``report_clock_skew``. No measurement on extracted parasitics of the
flat design was made.

Global route
------------

The global route of the repaired tree had no overflow after its extra
iterations::

    Total          8743391       1696773           19.41%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1040414 um

Repair on the global route's parasitics inserted 236 buffers for 220 slew
misses and brought setup to +0.5 ps (406 endpoints before). Hold started
that repair with 1,238 failing endpoints, the worst on the intake's link
registers (-47.7 ps).

A first global route stopped after 21 minutes, because the flow drops
``DETAIL_PLACEMENT_ARGS`` after placement and the wrapper of
``top_grt.tcl`` read it. The wrapper now reads
``TOP_DETAIL_PLACEMENT_ARGS``.

============ ============ ============ ============ ========= ========= ==============
stage        SS WNS       SS TNS       hold WNS     overflow  cells     wall time
============ ============ ============ ============ ========= ========= ==============
placed       +1.0 ps      0.0 ns       -7.3 ps      0         37,321    45 min
tree         -22.7 ps     -0.14 ns     -83.3 ps     --        49,960    19 min
global route +0.5 ps      --           running      0         --        --
============ ============ ============ ============ ========= ========= ==============

Hold at placement is with ideal clocks. The tree's row is after its own
repair and legalization.

Not done
--------

- The hold repair of the global route, detailed routing, the final report,
  the GDS and the whole sign-off run had not finished when this record was
  written. They run in ``build/flow/huacho_rast_s2`` through
  ``make -f flow/top.mk top-grt``, ``top-route`` and ``top-gds``.
- The top has about 50,000 cells against the 32,000 of the limits, most of
  them hold buffers made by the corner mismatch above.
- Flat timing and the block-wide insertion and skew on extracted
  parasitics are not measured.
