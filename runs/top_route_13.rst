Run Z: the binning registered a clock earlier
=============================================

Run Y's top missed setup at one endpoint, ``u_intake/tri_ready``, by
49.0 ps at SS. Its path started at setup's first-stage box
(``u_setup/bin_box[43]``) and ran through dispatch's tile subtraction and
compares, the marks, the credit check and intake's ready logic, 985 ps at
SS with its wires, launched on a gated clock and captured on an ungated
one.

Change
------

Commit 1cd9058 moves the binning arithmetic off that path. Dispatch now
finds the column and row hits from the record's box and the scissor, as
setup's first stage loads the triangle, and registers them with the same
load enable (``bin_load``). The clipped box's tile is always the box's or
the scissor's, so the hits of all four pairings are formed at once and the
tile compares only pick one. The marks are then one AND of two registered
hits. Nothing changes at the ports.

=========================================== ============================
check (commit 1cd9058)                      result
=========================================== ============================
top bench, 15 tests                         pass, fill 60.85 pixels per
                                            clock in 17,366 cycles, as
                                            before
top coverage                                pass
top mutants                                 pass, one new survivor
                                            (``span > 3`` for
                                            ``span > 2``), equivalent
hand mutant: hits loaded every clock        four bench tests fail
``make binning-proof``                      hits equal those of the box
                                            clipped pixel by pixel, for
                                            every box and scissor
``make binning-proof-fails``                rejects a reference that clips
                                            the right edge the wrong way
=========================================== ============================

The survivor is equivalent because ``span = 3`` already sets every hit
through the offset compare. The binning proof passes with the mutant in
place. A logic-only synthesis of dispatch (ABC to the SS LVT cells,
``repair_design``, ideal clocks, no wires) put the new path from the
record to the hit registers at 354 ps and ``dispatch_go_next`` at 368 ps.

Build
-----

The machine was new again and the build folder empty. ``make gds-walker
SIGNOFF_JOBS=8`` rebuilt the walker from commit 1cd9058 (its inputs are
those of run Y) in 89 minutes, beside the bench runs above. The final
report again reads +6.92 ps. Then ``make -j2 -k signoff-walker gds-top
SIGNOFF_JOBS=8`` ran the walker's whole sign-off beside the top::

    SIGNOFF PASS rast_walker: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top up to its first route
-------------------------

The die, foot and notch are those of run Y (379.836 x 987.120 um). The
top's timing through placement, the tree and global route::

    worst slack max -2.79                                            (placement, run Y -16.21)
    [INFO FLW-0786] slow: walker clock pins 382.4 to 384.3 ps (1.9 ps apart), top registers 547.1 to 574.6 ps.
    [INFO FLW-0786] fast: walker clock pins 294.0 to 295.6 ps (1.6 ps apart), top registers 392.6 to 417.3 ps.
    worst slack max -17.49                                           (tree)
    [INFO RSZ-0032] Inserted 6 hold buffers.                         (global route, run Y 436)
    [INFO FLW-0009] Clock clk slack -7.002                           (global route, run Y -19.867)

The global route has no overflow. Its worst path is now the link register
through setup's clip and ``setup_full_next`` into ``u_intake/tri_ready``
(``u_intake/link_data[28]``, launched at 626.8 ps behind the link's clock
gate, through an INVx1 at 192 ps of slew into the clip's compare). The
first detailed route, capped at four passes as committed, took 46 minutes
on 14 threads and ended at 3 violations
(16,810 / 1,734 / 802 / 24 / 3), which the ECO's route clears.

ECO round 1
-----------

On the routed top's extraction the round reads setup -135.5 ps at SS
(``port[7].u_merge/lane_fifo[1].u_fifo/push_data_n[66]``) and hold
-3.4 ps at FF, then takes 21 tap delay cells off the taps whose latest
register came after 588 ps and repairs::

    After the repair, on the extracted wires of unchanged nets:
    worst slack max 25.05
    worst slack min 10.02

Run Y's round 1 read -11.72 ps and +10.04 ps at this point.

The whole top was then routed again on the kept guides in 52 minutes on 14
threads (17,009 / 1,587 / 778 / 3 / 0), and the threshold-voltage swaps
that move no cell followed::

    Routed after the ECO:   worst slack max -101.51, worst slack min -1.15
    [INFO FLW-0836] Swap pass 1: 74 endpoints under the margin, 654 cells swapped.
    After the swaps:        worst slack max -13.50, worst slack min -1.15

Run Y's round 1 ended at -62.2 ps after its swaps. The ten worst
endpoints after this route are lane FIFO registers of ports 6 and 7, which
take the quads of the upper rows. The worst after the swaps, read on round 1's SPEF at SS
with ``report_checks -format full_clock_expanded``, runs from
``walker[7].u_spine/return_data[12]`` (row 7, clocked at 574.3 ps) down
the spine through eight repeaters to
``port[7].u_merge/lane_fifo[0].u_fifo/push_data_n[12]`` (clocked at
490.0 ps plus the period on the foot's east register tap): 811 ps from
the launching flop's output to D, of which the repeaters on the spine
take between 88 and 186 ps each.

Rounds 2 and 3
--------------

Round 2 repaired on round 1's extraction, routed the whole top again on
the kept guides, and swapped::

    [INFO RSZ-0038] Inserted 163 buffers in 208 nets.
    [INFO RSZ-0032] Inserted 64 hold buffers.
    After the repair, on the extracted wires of unchanged nets: worst slack max 4.71, worst slack min 10.04
    [INFO DRT-0199]   Number of violations = 16570 / 1628 / 865 / 19 / 3 / 3 / 0
    Routed after the ECO:   worst slack max -39.12, worst slack min -16.86
    [INFO FLW-0838] Slew pass 2: 13 pins over the limit, 0 drivers swapped.

Round 3 read that database afresh at -2.28 ps setup (at
``port[2].u_merge/lane_fifo[0].u_fifo/count[0]``) and -16.86 ps hold
(into ``walker[8].u_walker/bcast_in_data[298]``). The swap session itself
printed a worst setup slack of -1,919.8 ps, the same kind of figure that
runs X and Y printed there and that no later session reads. Round 3's
repair::

    [INFO RSZ-0038] Inserted 37 buffers in 97 nets.
    [INFO RSZ-0032] Inserted 10 hold buffers.
    After the repair, on the extracted wires of unchanged nets: worst slack max 25.08, worst slack min 10.09

Outcome
-------

=================================== ============ ============
figure                              run Y        run Z
=================================== ============ ============
placement, setup at SS              -16.2 ps     -2.8 ps
global route, setup at SS           -19.9 ps     -7.0 ps
round 1 repair, setup at SS         -11.7 ps     +25.1 ps
round 1 after route and swaps       -62.2 ps     -13.5 ps
round 2 route, setup at SS          -60.6 ps     -39.1 ps
round 2 route, hold at FF           +9.1 ps      -16.9 ps
round 3 repair, setup at SS         -51.3 ps     +25.1 ps
round 3 repair, hold at FF          +10.2 ps     +10.1 ps
final report, setup at SS           -49.0 ps     not reached
=================================== ============ ============

Round 2's route figure for run Z is the route session's own; round 3 read
that database afresh at -2.3 ps. The build was stopped in round 3's route
by the end of the session, so round 3's routed figures, the GDS, the top's
``signoff run``, flat timing, the scan shift and reset simulations,
``check-vt``, ``check-channels``, ``check-joins`` and the port report were
not run on run Z. The stamps of every finished stage are in the build
folder, so a kept folder resumes at round 3.
