Run Y: both levels rebuilt from the committed flow
=================================================

The build folder was lost with its machine again, so both levels were
rebuilt from commit 7fad7f8 on a new machine, in ``build/flow``:
``make -j2 -k signoff-walker gds-top SIGNOFF_JOBS=8``, so that the
walker's ``signoff run`` went beside the top's placement. The one change
from the committed make files was the thread count of the ECO's first
round, 14 instead of 7. That round had changed since run U (useful skew
bounded by ``TOP_ECO_CLOCK_TARGET``, commit 9e2e6f0), so run U's count no
longer served to repeat it, and 14 threads saved about half an hour. The
make was stopped as round 1 started and the rest run by hand with the same
targets.

Walker
------

``make gds-walker`` (8 threads, 08:05 to 09:17) repeats walker v20: 0
violations after its detailed route, +6.92 ps of setup at SS in the final
report. Its whole ``signoff run`` from ``make signoff-walker`` (-j 8, 9.8
min beside the top's placement) ends::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rast_walker: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top up to its first route
-------------------------

Placement, tree, global route and detailed route repeat run T's figures
exactly, at the same thread counts::

    worst slack max -16.21                                          (placement)
    [INFO FLW-0786] slow: walker clock pins 382.4 to 385.1 ps (2.7 ps apart), top registers 550.7 to 581.7 ps.
    [INFO FLW-0786] fast: walker clock pins 293.8 to 296.2 ps (2.4 ps apart), top registers 396.5 to 422.3 ps.
    [INFO RSZ-0032] Inserted 436 hold buffers.                        (global route)
    [INFO FLW-0009] Clock clk slack -19.867
    [INFO DRT-0199]   Number of violations = 13868 / 1299 / 637 / 11 / 0   (passes 0 to 4)

Placement took 25 minutes, the tree and global route 18, the detailed
route 35 on 14 threads. On the routed top's extraction the first ECO
round reads what run T read: setup -74.58 ps at SS, hold +6.57 ps at FF.

ECO round 1 with the bound on useful skew
-----------------------------------------

Round 1 is where run Y parts from run U. Its repair on run T's extraction
now finds no register whose clock can be delayed within the 588 ps tap
target::

    [INFO FLW-0828] No clock delay at u_intake/tri_ready$_DFF_P_/D: hold 42.2 ps at its input, setup 328.1 ps from its output, clock at 574.9 ps.
    [INFO FLW-0830] 0 registers clocked one delay cell later.
    After the repair, on the extracted wires of unchanged nets:
    worst slack max -11.72
    worst slack min 10.04
    [INFO DRT-0199]   Number of violations = 13783 / 1524 / 775 / 6 / 1   (passes 0 to 4)
    Routed after the ECO:   worst slack max -98.33, worst slack min -0.69
    After the swaps:        worst slack max -62.25, worst slack min -0.69

Run U had reached -28.7 ps after the same swaps with its two delay cells
on ``u_intake/tri_ready``'s clock (26.3 ps), so the bound costs that path
about 33 ps. The path, read on round 1's extraction at SS with the func
constraints (``report_checks -format full_clock_expanded``):

- Data: ``u_setup/bin_box[43]`` through 16 cells of ``u_dispatch`` into
  ``u_intake``, 985 ps from the launching clock pin to D. Two nets carry
  most of the wire: ``u_dispatch/_0885_`` (AOI211x1, 14.9 fF, 230 ps
  slew, 94 ps) and ``u_dispatch/_1197_`` (AND4x2, 39.6 fF, 232 ps slew,
  100 ps, then 91 ps in the BUFx6f that it drives). Both are under the
  320 ps slew limit, so the slew repair leaves them.
- Clocks: launch at 572.8 ps behind the setup unit's clock gate on the
  notch's gate tap, capture at 500.8 ps (early, derated) on the notch's
  register tap after eight delay cells. The two part after
  ``clock_foot_notch_1`` at 365 ps, and the common path gives back
  46.7 ps of pessimism.

Round 2 read -62.2 ps on that route and its repair, which may add buffers,
ended at -60.9 ps on the extracted wires of unchanged nets.

Rounds 2 and 3
--------------

Both rounds ran as committed, on 14 threads::

    round 2  [INFO RSZ-0038] Inserted 175 buffers in 214 nets.
             [INFO DRT-0199]   Number of violations = 13836 / 1514 / 741 / 22 / 1 / 1 / 0
             Routed after the ECO:   worst slack max -60.63, worst slack min 9.10
             [INFO FLW-0838] Slew pass 2: 10 pins over the limit, 0 drivers swapped.
    round 3  [INFO FLW-0829] Clock delay at u_intake/tri_ready$_DFF_P_/D: hold 39.3 ps at its input and setup 358.1 ps from its output before, setup -51.3 ps now.
             [INFO FLW-0828] No clock delay at u_intake/tri_ready$_DFF_P_/D: hold 39.9 ps at its input, setup 349.2 ps from its output, clock at 583.0 ps.
             After the repair, on the extracted wires of unchanged nets: worst slack max -51.33, worst slack min 10.23
             [INFO DRT-0199]   Number of violations = 13980 / 1531 / 702 / 15 / 1 / 1 / 0
             Routed after the ECO:   worst slack max -48.98, worst slack min 10.02
             [INFO FLW-0838] Slew pass 2: 4 pins over the limit, 0 drivers swapped.

``top-gds`` (8 threads) wrote the GDS at 12:53, and the final report
reads::

    worst slack max -48.98
    tns max -48.98
    clk period_min = 1048.98 fmax = 953.31

So one endpoint misses, ``u_intake/tri_ready``, by 49.0 ps at SS, with
its clock at 583.0 ps in the flow's own reading. Hold is +10.0 ps at FF
in the flow. After the swaps of rounds 2 and 3 the swap session printed a
worst slack of -738.7 and -2,187.0 ps (TNS -12,333 ns) while its clock
group's worst path read -60.6 and -49.0 ps; the next stage and the final
report, each loading the database afresh, read -60.6 and -49.0 ps. Run X
printed the same kind of figure. Its cause was not traced.

Ports on the final top
----------------------

``make -f flow/handoff.mk port-slack`` (new, ``scripts/port_slack.tcl``)
on run Y's 6_final netlist and SPEF, with the walker views that the top
was built on, gives every port group's worst path. At SS in func the
eight ``quad_ready`` inputs have +21.0 to +32.4 ps, the link inputs
+194.0 ps, ``tri_ready`` +343.7 ps and the quad outputs +229.4 to
+259.2 ps. At FF every group holds by +21.0 ps or more in both modes.

Outcome
-------

=================================== ============ ============
figure                              run W        run Y
=================================== ============ ============
route violations                    0            0
setup at SS (flow, final report)    +1.4 ps      -49.0 ps
hold at FF (flow)                   +10.2 ps     +10.0 ps
slew pins over 0.32 ns (flow)       3            4
``u_intake/tri_ready`` clock, SS    602.1 ps     583.0 ps
=================================== ============ ============

Run W's figure is flat timing's on its extraction (its latest flop), run
Y's the flow's own reading, since flat timing was not run on run Y.

The committed flow does not rebuild run W. Run W's round 1 was made
before the bound on useful skew, and its rounds 2 and 3 by earlier
versions of the round scripts, so ``make gds-top`` now gives run Y. The
bound keeps ``u_intake/tri_ready``'s clock under the specification's
595 ps but leaves that path 49 ps short, and the ECO rounds cannot close
it by sizing: its data path is 985 ps at SS, of which the two long nets
above take about 285 ps with their loads. The next attempt must shorten
that path (repeaters on the two nets, or ``u_dispatch``'s cells nearer
``u_intake``) or bring its launch and capture clocks onto one tap.

Slew ECO on a routed database
-----------------------------

``make -f flow/top.mk top-eco-slew-incremental`` (``top_eco_slew.tcl``,
not part of ``make gds-top``) sizes the drivers of the pins over the
slew limit, legalizes only the resized cells, takes the wires off only
their nets and routes those again, so that the rest of the route and its
extraction stay as they were; ``check_eco_changes.tcl`` then compares
every wire and cell with the database it read, and must fail when one
more net or cell has changed (``top-eco-slew-check-fails``, which was
not run in this session). It has not been run on a routed top. On a copy of the routed walker, with the limit
lowered to 240 ps to force work, it resized nine drivers, moved no other
cell and took the wires off 18 nets, but the router's passes left 12
violations after 26 minutes on four threads, and the stage failed its
own check::

    [INFO FLW-0863] 0 cells moved besides the resized ones.
    [INFO FLW-0864] Wires taken off 18 nets: ...
    [INFO DRT-0199]   Number of violations = 434 / 28 / 21 / 12 / 12 / 12
    [ERROR FLW-0871] The slew ECO fails its checks: 12 routing violations.

So it does not yet route clean, and the three slew pins of run W and the
four of run Y stay open.

Not run on run Y: ``signoff run`` at the top, drc, flat timing, the
scan shift and reset simulations, ``check-vt``, ``check-channels`` and
``check-joins``, since the top's GDS came 70 minutes before this
session's landing.
