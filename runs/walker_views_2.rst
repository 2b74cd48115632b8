Walker views with transition tables, scan_en and the flat port reference
=========================================================================

Flat timing of runs V and W failed its views-against-flat comparisons for
two causes (``runs/views_flat_V.rst``): the flat scope counted port delays
from a reference register chosen over a mean that took in the walkers'
flops, and in shift mode the views never timed the walkers' ``scan_en``
while flat timing timed it at the walker's clock gate. The trial fix of
that record is now in the constraints, the view writer and the
comparison. We measured it on walker v20 of the current rebuild
(``6_final``, OpenRCX SPEF) and on the top's clock tree database of the
same rebuild. No routed top was available.

Changes
-------

- Both top SDCs. Where a ``rast_walker`` instance is hierarchical (the
  walkers read as netlists, as in flat timing) and ``at_mean_arrival``
  has returned a reference pin, the pin is replaced by the top's own flop
  nearest the mean of the top's own flops. Each flop counts at the
  midpoint of its early and late rising arrival. That is how
  ``mean_clock_arrival`` counts it: on the top's tree database at SS it
  gives 341.64 ps, and the mean of those midpoints over the 11,439 clock
  pins of the views session is 341.64 ps. With views no instance is
  hierarchical and the branch does not run.
- ``huacho_rast_shift.sdc`` leaves the walkers' ``scan_en`` pins free.
- ``walker_abstract.tcl`` times every input's setup and hold checks again
  at 5, 25, 50 and 100 ps on the pin (``set_input_transition``) and
  writes each as a table over ``constrained_pin_transition``. ``scan_en``
  is timed with every flop's SE pin held at 1, so its checks are those of
  ``u_gate.gate`` alone.
- ``compare_walker_views.tcl`` times ``scan_en`` with the same case
  analysis on the netlist side, after every other port path.
- ``flat_timing.tcl`` prints the reference pin and its arrival in each
  session, and ``flat_timing.py`` sets the views and flat references side
  by side.

Views against the routed walker
-------------------------------

``walker-views-check`` on walker v20, 3,176 port paths at each corner.
Differences are view slack less netlist slack. The old views were those
of the rebuild, written by the old script; the new ones were written by
``walker-views`` in a work folder of our own (5 to 6 minutes a corner on
4 threads, against 3 minutes on 8 threads for the old script).

========================== ========= ========= ========= ============
views, comparison          corner    late      early     beyond 10 ps
========================== ========= ========= ========= ============
old, old comparison        SS        +7.6 ps   -5.3 ps   0
old, old comparison        TT        +4.0 ps   -2.3 ps   0
old, old comparison        FF        +3.3 ps   -2.4 ps   0
old, new comparison        SS        -26.5 ps  -266.3 ps 3
old, new comparison        TT        -32.3 ps  -222.3 ps 4
old, new comparison        FF        -39.2 ps  -201.9 ps 4
new, new comparison        SS        +7.6 ps   +7.7 ps   0
new, new comparison        TT        +3.6 ps   +3.8 ps   0
new, new comparison        FF        +1.4 ps   +1.6 ps   0
========================== ========= ========= ========= ============

The old views fail the new comparison on ``scan_en`` alone, because their
checks come from the flops' SE pins::

    FAIL scan_en slow: fall min register slack -125.0 ps in the view, 141.3 ps in the netlist
    FAIL slow: 3176 port paths, worst difference -266.3 ps (scan_en fall min register), 3 beyond 10 ps

With the new views::

    ok   slow: 3176 port paths, worst difference 7.7 ps ({bcast_in_data[37]} rise min register), 0 beyond 10 ps
    ok   typical: 3176 port paths, worst difference 3.8 ps ({bcast_in_data[37]} fall min register), 0 beyond 10 ps
    ok   fast: 3176 port paths, worst difference 1.6 ps ({bcast_in_data[37]} fall min register), 0 beyond 10 ps

Only the 1,452 check tables of each view changed. The ``scan_en`` checks
at SS moved as follows (rise and fall constraint, the new ones at 25 ps):

============== ====================== ======================
check          old (flops' SE)        new (clock gate)
============== ====================== ======================
setup          213.8, 243.5 ps        213.7, 222.5 ps
hold           89.5, 103.2 ps         -148.4, -171.1 ps
============== ====================== ======================

The comparison drives every input, ``clk`` included, with
``BUFx4_ASAP7_75t_R``, which gives 30.5 ps at ``bcast_in_data[37]`` and
57 ps at ``clk`` at SS. Against the scalar checks, the tables lower the
view's setup slack into the registers by 3.9 to 10.2 ps at SS and raise
its hold slack by 3.6 to 9.3 ps. The views still do not follow the slew
at ``clk``, and the worst rows at SS are now that error. With the driver on ``clk``
left out on both sides (a copy of the comparison outside the project):

============== ============================= ===========================
views          SS, late and early            FF, late and early
============== ============================= ===========================
old            +8.8 ps, -7.6 ps              +3.1 ps, -2.7 ps
new            -1.8 ps, +1.9 ps              -1.4 ps, +1.3 ps
============== ============================= ===========================

(old views without the ``scan_en`` rows). ``walker-views-fails`` and
``walker-views-early-fails`` still fail as they should on the new views::

    FAIL quad_valid slow: rise max clock slack 9506.5 ps in the view, 9533.0 ps in the netlist
    FAIL quad_valid slow: rise min clock slack 418.0 ps in the view, 400.3 ps in the netlist

Driving cell on the clock port
------------------------------

``write_timing_model`` does count a driver on ``clk`` into every arc. We
wrote the SS and FF views of walker v20 twice in the view session's own
setup, as read and with ``BUFx4_ASAP7_75t_R`` on ``clk``:

====== ================ ================= ================== ================
corner slew at clk      clock-to-output   setup checks       hold checks
====== ================ ================= ================== ================
SS     0 / 57.2 ps      +27.0 to +28.7 ps -27.0 to -26.3 ps  +28.0 to +28.7 ps
FF     0 / 27.8 ps      +10.8 to +11.6 ps -10.6 to -10.4 ps  +10.8 to +11.1 ps
====== ================ ================= ================== ================

Our session has no such driver. ``rast_walker_func.sdc`` sets no driving
cell when ``walker_view`` is set, and the constraints that the session
holds (``write_sdc``) contain no ``set_driving_cell`` and no
``set_input_transition``, with 0 ps at ``clk``. Nothing was changed.

Port reference on the top
-------------------------

The top's clock tree database (``4_cts``) of the current rebuild, with
placement parasitics written as SPEF, was read with the walkers as views
and as netlists. The walkers' own SPEF was left out, since a flat session
with all sixteen stood at 10.9 GB after 5 minutes and was stopped beside
the rebuild's detailed route. The walker flops' arrivals are therefore early
and the old flat reference is further off than on a routed top (18.4 ps
on run V). Late arrival of the reference register:

====== ============== ================ ================ ==========
corner views          flat, old        flat, new        new - views
====== ============== ================ ================ ==========
SS     365.69 ps      321.41 ps        366.18 ps        +0.5 ps
FF     238.17 ps      205.96 ps        239.30 ps        +1.1 ps
====== ============== ================ ================ ==========

The old flat reference was a walker flop
(``walker[0].u_walker/u_sample.a_1[0][42]`` at SS). The new one is a
flop of a port merge at both corners, as on the views. The remaining
difference comes from the 16 walker clock pins, which the views count
among the registers and the flat scope cannot (reading the arrival at a
hierarchical pin stops ``sta`` 3.1.0 with a segmentation fault), and from
the midpoints of neighbouring flops.

On the views the commands are unchanged. ``write_sdc`` after the old and
the new func SDC gives identical files at SS and FF. After the shift SDC
the files differ in 16 lines, the ``set_case_analysis 1`` on each walker's
``scan_en``, which the second change removes. On a synthetic top of two
small walkers read flat, only the ``-reference_pin`` of the 34 port
delays changes, from a walker flop to the flop that the views choose.
On the flat top read_sdc took 117 to 133 s with the branch and 98 to
103 s without it, most of it the first full timing update.

Not checked
-----------

- ``check-flat`` on a routed top, so the views-against-flat figures after
  both changes are not measured. The trial of ``runs/views_flat_V.rst``
  brought them within 2.9 ps by hand.
- A flat session with every walker's SPEF, which needs more than 11 GB.
- The slew at ``clk`` in the views, and what the top's tree delivers at
  the walker pins.
- Sign-off and the top's flow on the new views. In shift mode sign-off now
  times ``scan_en`` into each walker's pin.
