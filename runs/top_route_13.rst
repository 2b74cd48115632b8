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
