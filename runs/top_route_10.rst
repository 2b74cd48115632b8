Run V: ECO round 2 routed whole on the kept guides
==================================================

Run V is run U (``runs/top_route_9.rst``) carried on from its first ECO
round's swapped database (``5_5_eco_final.odb``) by the second round, as
changed in commit 33534e0: ``make -f flow/top.mk top-eco-incremental
TOP_CORES=14`` in ``build/flow/huacho_rast``, alone on the machine. The
walker is v20, as for runs T and U.

Cause and fix
-------------

Run U's second round repaired on the extraction of the first round's route
and took the wires off only the 293 nets whose cells it had changed. Its
incremental detailed route stopped twice in pass 2 on scan inputs of
registers that the round had not touched (DRT-1231, a pin without an
access point), each time about 50 minutes in. The round now keeps every
net's guide (the changed nets get new guides from the incremental global
route), takes every signal and clock wire off, and routes the whole top
again on those guides, allowing passes 5 to 8; the router stops at the
first pass without a violation.

The repair is the same as in run U's attempts on 7 threads, and gives
the same figures on 14: 219 slew violations, 169 buffers in 204 nets and 25 cells resized; setup repair resized 38 cells
(31 to another threshold voltage); 36 hold buffers; 6 more buffers in the
last slew pass; 268 cells new or resized. On the extracted wires of the
unchanged nets it ends at setup +7.57 ps and hold +10.05 ps.

The route::

    [INFO FLW-0805] Wires taken off 53468 nets, 293 of them on changed cells.
    [INFO DRT-0199]   Number of violations = 14261.   (pass 0, 10 min 55 s)
    [INFO DRT-0199]   Number of violations = 1505.    (pass 1, 13 min 15 s)
    [INFO DRT-0199]   Number of violations = 659.     (pass 2, 5 min 41 s)
    [INFO DRT-0199]   Number of violations = 13.      (pass 3, 3 min 0 s)
    [INFO DRT-0199]   Number of violations = 0.       (pass 4, 8 s)
    [INFO DRT-0267] cpu time = 05:40:53, elapsed time = 00:33:01, peak = 28508.46 (MB)
    [INFO FLW-0818] Antenna check after the ECO's route: 0 nets in violation.

The whole stage, repair, route, fill and the swaps after it, took 40
minutes on 14 threads.

Swaps
-----

``top_eco_final.tcl`` now also gives the driver of each pin over the slew
limit the fastest flavour, in up to ``TOP_ECO_FINAL_SLEW_PASSES`` passes
(round 1 keeps none, as it ran for run U). Tried first on run U's first
round, it took the slow corner's slew misses from 108 to 53 pins. On run V::

    Routed after the ECO:  worst slack max -31.11, tns max -132.31, worst slack min 9.92
    [INFO FLW-0836] Swap pass 1: 19 endpoints under the margin, 148 cells swapped.
    [INFO FLW-0838] Slew pass 1: 20 pins over the limit, 18 drivers swapped.
    [INFO FLW-0838] Slew pass 2: 10 pins over the limit, 0 drivers swapped.
    [INFO FLW-0837] 166 swaps, 5 taken back for hold.
    After the swaps:       worst slack max -31.11, tns max -31.11, worst slack min 9.91

Only ``u_intake/tri_ready`` misses setup; the next endpoint has +5.2 ps.
Ten pins stay over the slew limit (worst ``place24936/A`` 380.8 ps); each
needs a buffer, which the swaps cannot add.

The path into tri_ready
-----------------------

The path starts at ``u_setup/bin_box[43]``, behind the setup unit's clock
gate on the notch tap for gates (clock at 564.8 ps at SS), and runs
through 15 cells of the dispatch logic under the column feet back to the
intake under the notch, whose register is clocked from the notch tap for
registers with run U's two useful-skew cells (522.0 ps, early). All its
cells are SLVT. About 170 ps of the 980 ps data path are wire, most of it
on four nets::

    u_dispatch/_0885_/Y (AOI211x1)   slew 190.1   delay 79.8   wire to place20873 11.8
    u_dispatch/place20873/Y (BUFx10) slew 37.1    delay 42.1   wire to _1044_/B2 44.3
    u_dispatch/_1197_/Y (AND4x2)     slew 85.8    delay 60.9   wire to wire41154 17.8
    u_intake/wire41154/Y (BUFx2)     slew 129.8   delay 50.7   wire to place20829 48.1

Round 2's repair read +7.6 ps or more at this endpoint, and the route gave
-31.1 ps. Its new buffers (``wire41154`` among them) drive nets that have
no parasitics until routed, so the repair timed them without wire. Timed
on placement estimates for every net, the same database reads +34.3 ps at
tri_ready and -45.7 ps at port 7's lane FIFO, and on global-route
estimates -66.6 ps at tri_ready, so neither serves the repair in place of
the extraction; and with the extraction read after an estimate, the
repair stops (EST-0104, inconsistent parasitics state).

To GDS and through sign-off
---------------------------

Run V's database went to GDS in a folder of its own (``make -f
flow/top.mk top-gds TOP_WORK=build/flow/huacho_rast_V TOP_CORES=4``, 6
min) and through sign-off without drc (``signoff run
signoff/huacho_rast.toml -D
top_results=build/flow/huacho_rast_V/results/asap7/huacho_rast/base
--only function,logic,layout,timing,project,lvs -j 3 --out
build/signoff/huacho_rast_V --record``, 40 min; a first attempt was
killed for memory beside flat timing)::

    PASS  lvs          7 of 7 items passed, 699 s
    PASS  routing      5 of 5 items passed, 1962 s
    OPEN  electrical   7 of 13 items passed, 1724 s
            fail slew/func/SS: 10 pins over; worst place24936/A 0.3808 ns (at most 0.32), place25833/A 0.3724 ns (at most 0.32)
    OPEN  slack        29 of 30 items passed, 1725 s
            fail setup/func/SS: -0.03111 ns (at least 0), u_setup/bin_box[43]$_DFF_P_/QN to u_intake/tri_ready$_DFF_P_/D; 10 of 28545 endpoints miss, by 0.06774 ns in all
    SIGNOFF PARTIAL huacho_rast (not signed off): 25 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

``parasitics`` stays open on the abutted walker joins, as for run T.
The record (``runs/signoff.csv``) now holds run V's figures. drc was not
run on run V's GDS.

Sign-off misses setup at ten endpoints where the flow saw one. The other
nine (port 4's ``port_n[2]`` -10.7 ps, its lane FIFOs' ``count[0]`` -9.5
and -9.0 ps, and six more) start at ``quad_ready[4]``, whose input delay
counts from the register nearest the mean clock arrival. The flow's
stage constraints keep the register chosen when the tree was built
(``port[2].u_merge/port_n[5]``), while sign-off chooses it again on the
final layout (``walker[1].u_spine/return_data[21]``, 562.4 ps at SS), so
the flow read these paths 22 ps better (``port_n[2]`` +11.2 ps).

Flat timing (``scripts/flat_timing.py --jobs 2 --out build/checks/flat_V``
on run V's netlist and extraction) gives 9 failures:

=================================== ============ ============ ===========
figure                              run T        run U (ECO 1) run V
=================================== ============ ============ ===========
route violations                    0            2            0
setup at SS, flat                   -74.6 ps     -35.4 ps     -31.1 ps
hold at FF, flat                    +6.6 ps      +1.2 ps      +9.9 ps
latest flop at SS                   603.3 ps     602.9 ps     600.3 ps
block-wide skew at SS               46.2 ps      66.5 ps      66.0 ps
slew pins over 0.32 ns at SS        419          108          10
sign-off setup at SS                -74.6 ps     -28.7 ps     -31.1 ps
=================================== ============ ============ ===========

The latest flop is ``u_intake/tri_ready`` (run U's two useful-skew cells),
at 600.3 ps against 595 ps. Views and flat disagree by more than 10 ps in
five comparisons: setup into the walkers at SS in func (views 121.3, flat
100.8 ps) and in shift (4,621.3 against 4,407.8 ps), setup at the top's
registers at FF in func (116.9 against 96.9 ps) and at SS and FF in shift
(-15.2 and -17.6 ps). Walker scope, hold in every comparison and every
flop's clock arrival pass.
