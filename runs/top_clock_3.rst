Top clock trunk on extracted wire (run S)
=========================================

Run R's tree was balanced on an estimate of 3.2 ohm/um and 0.22 fF/um for
the trunk (``top_rc.tcl``), and its extraction put the walker clock pins at
398.2 to 424.8 ps at SS against 294.7 to 297.1 ps on that estimate
(``runs/top_route_7.rst``). Run S recalibrates the estimate from run R's
extraction, re-spaces the trunk and moves the foot's run, on run R's placed
database (``3_place.odb``, flow of commit 99c13dd).

Where the estimate went wrong
-----------------------------

We read the 21 trunk nets over 20 um from run R's ``6_final.spef`` and
``6_final.def`` (a script that sums each net's resistors and capacitors and
its routed length by layer). They hold 3,223 um of wire at 15.1 ohm/um with
the via stacks at both ends and 0.123 fF/um. A run on M7 alone reads 13.3
to 13.9 ohm/um, one with 168 um on M5 17.2 ohm/um. The wires were routed at
the trunk's rule (0.16 um on M6 and M7), but the extraction rules hold one
width for each layer (0.032 um on M6 and M7) and one resistance at every
width, 12.5 ohm/um on M7::

    Metal 7 RESOVER
    WIDTH Table 1 entries:  0.032
    0 0.16 0 0.0125095

so the wide rule lowers the coupling and not the resistance on extracted
parasitics. The old estimate put the capacitance 80% too high and the
resistance 4.7 times too low. ``top_rc.tcl`` now estimates the trunk at the measured 15.1 ohm/um and
0.123 fF/um. With it, run R's own trunk reads 408.6 to 408.9 ps at the
walker pins on the placed top, inside the extracted 398.2 to 424.8 ps.

The routed trunk also left the clock layers. Global routing was given M6
and M7 for clock nets, yet its guides put run R's root net on M5 for 168 um
and the row 6 net on M4 and M5, and the extracted walker pins came 26.6 ps
apart where the estimate had them 2.4 ps apart. The layer restriction was
not made to hold in this run.

Trunk spacing and cells
-----------------------

Each candidate was timed on run R's placed top with the trunk alone (a
session that builds the trunk and reads late rising arrivals at SS with
placement parasitics, 3.5 minutes on one thread):

=============================================== ============= ===========
trunk, calibrated estimate                      SS ps         FF ps
=============================================== ============= ===========
run R's trunk, BUFx16f every 300 um             408.6-408.9   337.3-337.6
BUFx16f every 200 um                            387.0-387.4   304.9-305.3
BUFx16f every 150 um (taken)                    385.5-385.8   297.8-298.2
BUFx16f every 120 um                            391.3-391.6   297.8-298.2
BUFx24 every 150 um                             429.1-429.5   332.6-333.0
INVx8 every 120, 160, 200 um                    392.4, 401.4, 422.0
INVx11 every 120, 160, 200 um                   406.6, 410.4, 438.3
INVx13 every 120, 160, 200 um                   424.3, 424.2, 457.1
BUFx16f every 150 um, no pin buffers            411.6-412.0   334.6-335.1
=============================================== ============= ===========

- At 150 um the trunk has nine stages to the latest walker pin, each about
  27 ps of cell and 13 to 25 ps of wire. Cell delay dominates from there
  down, so shorter steps lose.
- Inverters have three times the BUFx16f's input capacitance (7.4 fF for
  INVx13 against 2.3 fF), and the input slew on the long wire rose to 50 to
  127 ps, which cost more than the second stage of a buffer.
- Without the pin buffers the row's net drives both walker pins (45 fF) and
  the estimate gives it the signal wire's figure, so that the pins saw a
  200 ps slew. The pin buffers stay.

Foot and notch
--------------

With the foot's run leaving the center as in run R, the tree step put the
notch's gated registers (the intake's link registers, three gates for 1,307
registers) at 612.3 to 624.9 ps against the walkers' 563.8 ps, and hold
repair then met -82 ps on the link inputs. The foot's run now starts beside
the trunk's last repeater below the center (134 um lower and 25 ps
earlier), where its buffer adds no wire load to the walkers' path. A
trial that fed only the notch's gates from an earlier point of the trunk
cut their common path with the notch's plain registers to 165 ps and left
``u_intake/tri_ready`` 46 ps short, so it was dropped.

The trunk's runs now place their repeaters upright first and then across,
so that a run from the spine to a foot band cannot put one on a walker.

Tree
----

``make -f flow/top.mk top-cts TOP_WORK=build/flow/huacho_rast_S
TOP_CORES=8``, 10.0 minutes::

    [INFO FLW-0771] Clock trunk: 62 buffers, 16 walker pins, 1256 row sinks, 3184 foot sinks, 14 taps, 83 clock gates.
    [INFO FLW-0783] Walker clock pins 382.4 to 385.1 ps; their registers at about 560.8 ps.
    [INFO FLW-0784] Tap clock_foot_notch_gates: 1307 registers at 550.7 to 563.3 ps, 4.0 ps early, 0 delay cells.
    [INFO FLW-0786] slow: walker clock pins 382.4 to 385.1 ps (2.7 ps apart), top registers 550.7 to 581.7 ps.
    [INFO FLW-0786] fast: walker clock pins 293.8 to 296.2 ps (2.4 ps apart), top registers 396.5 to 422.3 ps.
    worst slack max -27.24
    worst slack min -17.77

============================================ ================= =================
figure (tree step, placement parasitics)     run R             run S
============================================ ================= =================
trunk estimate                               3.2 ohm/um        15.1 ohm/um
walker clock pins, SS                        294.7-297.1 ps    382.4-385.1 ps
walker clock pins, FF                        205.0-206.5 ps    293.8-296.2 ps
top registers, SS                            460.7-492.2 ps    550.7-581.7 ps
setup, SS                                    -28.8 ps          -27.2 ps
hold, FF                                     +14.5 ps          -17.8 ps
============================================ ================= =================

The figures of the two runs rest on different estimates. Run S's are the
calibrated ones, so its walker pins are expected near 385 ps on extraction,
where run R's 295 ps became 398 to 425 ps.

The clock budget
----------------

With the walker's own tree at 161.1 to 208.8 ps from its pin at SS (views,
with derates), walker pins at 385 ps put the walkers' latest registers near
594 ps. That is inside the specification's 595 ps by about a picosecond and
34 ps over the plan's 560 ps (architecture, Revision at RTL freeze). On
the extraction rules' wire the trunk's floor is about 0.33 ps/um with
BUFx16f at SS, and the latest walker pin is 954 um of trunk from the root,
so no spacing or cell tried here reaches 351 ps at the pins, which the plan
needs with the frozen walker.

Global route
------------

``make -f flow/top.mk top-grt`` on 8 threads, first as before, with no
repair. Global routing had no overflow (15.58% of the resources), and on
its parasitics the walker pins read 412.2 to 421.6 ps and setup -102.5 ps
at SS. The worst paths ran from ``quad_ready[2]`` into port 2's registers
through a BUFx3 driving 29 loads (200 ps), followed by ``u_intake/tri_ready``
(-88.8 ps) and ``u_setup/first_rows``. The comment that had turned the
stage's repair off held that its parasitics put the trunk at five times its
resistance. The extraction does the same, so the repair is now on
(``SKIP_INCREMENTAL_REPAIR = 0``)::

    [INFO RSZ-0038] Inserted 43 buffers in 36 nets.
    [INFO RSZ-0051] Resized 153 instances: 32 up, 0 up match, 0 down, 121 VT
    [INFO RSZ-0032] Inserted 436 hold buffers.
    [INFO FLW-0009] Clock clk slack -19.867

The stage took 19.0 minutes and ended with no overflow, hold repaired to
its 15 ps margin and one setup endpoint (``u_intake/tri_ready``) short.

Detailed route and extraction
-----------------------------

``make -f flow/top.mk top-route TOP_CORES=14`` took 43.0 minutes (27.6 GB),
with 755, 104 and 93 violations after passes 2, 3 and 4. The 93 are of the
kind run R left (68 Metal Spacing, 21 Lef58SpacingEndOfLine, 2
Lef58EolKeepOut, 2 Short) at the east walkers' quad pins on the spine's east
edge. On run R's route a VSS M6 strap of the spine ends at x = 164.098 um,
0.1 um from the walker's edge, beside ``walker[10]``'s pin
``quad_data[37]``, and the router's M5 and M6 access to such pins broke
spacing to the strap and to the walker. That was read on one pin and not
fixed.

The ECO stage, which now extracts the routed top in a process of its own,
read before repair::

    Routed, before the ECO:
    worst slack max -74.54
    tns max -836.99
    worst slack min 6.57

against -82.2 ps, -6,874 ns of setup and -51 ps of hold on run R. The
worst setup endpoints are port 7's lane FIFO registers. An STA session on
the same SPEF gives the walker clock pins 375.0 to 392.5 ps at SS, late
rising, against 382.4 to 385.1 ps on the calibrated placement estimate and
398.2 to 424.8 ps on run R. The pins part by 17.5 ps, so the 10 ps rule is
still missed. The flat check with the walkers' own netlists was not run on
run S.

The ECO's repair took setup to -1.9 ps (``u_intake/tri_ready``) with 113
cells resized and hold to +11.2 ps with 6 buffers, in its own session's
estimate. Its detailed route then stopped at 40% of the first pass::

    [ERROR DRT-1231] Pin u_setup/first_b\[47\]$_DFF_P_/SE does not have access point
    [ERROR FLW-0815] Detailed route of the ECO stopped: DRT-1231

The script meant to take that pin's net off and route again, but the error
that reaches Tcl carries only its code, so the pin name was never found.
The stage now reads the pin from its own log, and the ECO was started again
on 12 threads. Its result, the final database, flat timing and the sign-off
run of run S are not in this record.
