Runs W and X: ECO rounds 3 and 4, sizing only
=============================================

Runs W and X carry run V (``runs/top_route_10.rst``) on by two more rounds
of ``top_eco_incremental.tcl``, each followed by ``top_eco_final.tcl``:
``make -f flow/top.mk top-eco-sizing TOP_CORES=14`` (run W, commit
acf34c7) and ``make -f flow/top.mk top-eco-slew TOP_CORES=14`` (run X,
commit 8d5d74b), in ``build/flow/huacho_rast``. Both route the whole top
again on the kept guides, as round 2 does.

Cause and fix
-------------

Run V left two causes of its setup misses at sign-off.

- Round 2's buffers drive new nets, which have no parasitics until they
  are routed, so its repair read +7.6 ps at ``u_intake/tri_ready`` where
  the route gave -31.1 ps. Round 3 repairs setup with
  ``-skip_buffering -skip_gate_cloning -skip_buffer_removal``, so it only
  sizes cells that are already routed, and every net keeps its
  extraction.
- The port delays count from the register nearest the mean clock
  arrival. The stage constraints kept the register chosen when the tree
  was built, while sign-off chooses it again on the final layout, 22 ps
  apart for ``quad_ready[4]``, so the flow read nine port paths up to
  22 ps better than sign-off. With ``TOP_ECO_RECONSTRAIN`` the stages now
  load the design without constraints and read the flow's constraints
  once the extraction is in. On run V's database the flow then reads
  -11.4 ps at port 4's ``port_n[2]``, against sign-off's -10.7 ps.

Round 4 takes the drivers of the pins still over the slew limit to the
smallest cell of their function and flavour with twice their drive, again
without a new net.

Round 3 (run W)
---------------

The first attempt ran without the constraints read again and was stopped
in its detailed route once the cause above was found. The second::

    Routed, before the ECO:  worst slack max -31.11, tns max -75.89, worst slack min 9.91
    [INFO RSZ-0038] Inserted 37 buffers in 81 nets.            (slew)
    [INFO RSZ-0094] Found 383 endpoints with setup violations. (under the 25 ps margin)
    [INFO RSZ-0051] Resized 137 instances: 54 up, 0 up match, 0 down, 83 VT
    [INFO RSZ-0032] Inserted 2 hold buffers.
    After the repair, on the extracted wires of unchanged nets: worst slack max -0.13, worst slack min 10.28
    [INFO FLW-0804] 138 cells new or resized.
    [INFO DRT-0199]   Number of violations = 14177 / 1473 / 695 / 7 / 0   (passes 0 to 4)
    [INFO DRT-0267] cpu time = 06:48:51, elapsed time = 00:39:02, peak = 29013.20 (MB)
    Routed after the ECO:    worst slack max -30.44, tns max -68.90, worst slack min 10.21
    [INFO FLW-0836] Swap pass 1: 9 endpoints under the margin, 54 cells swapped.
    [INFO FLW-0838] Slew pass 1: 4 pins over the limit, 4 drivers swapped.
    After the swaps:         worst slack max 1.38, tns max 0.00, worst slack min 10.21

``u_intake/tri_ready`` went from -31.1 to +1.4 ps, as the repair had read
it. The new worst misses after the route were in port 7's lane FIFO
(-30.4 ps), on cells at the LVT flavour, which the swaps took to SLVT.
Three pins stayed over the slew limit (``place24936/A`` 370.9 ps,
``port[7].u_merge/lane_fifo[0].u_fifo/push_data_n[65]$_DFF_P_/D`` 338.0
ps, ``place25387/A`` 333.7 ps), each behind a BUFx2 repeater that round 2
or 3 had inserted.

Round 4 (run X)
---------------

::

    [INFO FLW-0840] Slew at place24936/A: wire41370 from BUFx2_ASAP7_75t_SL to BUFx4_ASAP7_75t_SL.
    [INFO FLW-0840] Slew at place25387/A: wire41388 from BUFx2_ASAP7_75t_SL to BUFx4_ASAP7_75t_SL.
    [INFO FLW-0840] Slew at port[7].u_merge/lane_fifo[0].u_fifo/push_data_n[65]$_DFF_P_/D: wire41365 from BUFx2_ASAP7_75t_SL to BUFx4_ASAP7_75t_SL.
    [INFO FLW-0840] Slew at place24936/A: wire41370 from BUFx4_ASAP7_75t_SL to BUFx8_ASAP7_75t_SL.
    [INFO FLW-0841] Slew pass 3: 0 pins over the limit, 0 drivers sized.
    [INFO RSZ-0051] Resized 19 instances: 1 up, 0 up match, 0 down, 18 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.
    After the repair, on the extracted wires of unchanged nets: worst slack max 1.38, worst slack min 10.21
    [INFO FLW-0804] 22 cells new or resized.
    [INFO DRT-0199]   Number of violations = 13983 / 1474 / 706 / 19 / 5 / 5 / 0   (passes 0 to 6, 41 min 38 s)
    Routed after the ECO:    worst slack max -13.73, tns max -21.75, worst slack min 8.97
    [INFO FLW-0836] Swap pass 1: 2 endpoints under the margin, 12 cells swapped.
    [INFO FLW-0838] Slew pass 1: 1 pins over the limit, 1 drivers swapped.
    [INFO FLW-0838] Slew pass 2: 0 pins over the limit, 0 drivers swapped.
    After the swaps:         worst slack max -706.72, tns max -714.74, worst slack min 8.97

The route ended clean after six passes, and the slew misses were gone,
but the re-route moved the path into ``u_intake/tri_ready`` from +1.4 to
-8.0 ps, which no swap can recover (its cells are SLVT). After the swaps
the session also reported one endpoint at -706.7 ps outside the ten worst
paths of the clock's group, which was not traced. Run X is therefore not
the final top: ``make gds-top`` ends with round 3, and run W's database
(``5_9_eco_final.odb``) is the one taken to GDS and sign-off.

Run W to GDS and through sign-off
---------------------------------

Run W's database went to GDS in the flow's own folder (``make -f
flow/top.mk top-gds TOP_CORES=8``, 9 min), so ``build/flow/huacho_rast``
now holds the final top. Sign-off without drc (``signoff run
signoff/huacho_rast.toml --only function,logic,layout,timing,project,lvs
-j 3 --record``, 28 min)::

    PASS  lvs          7 of 7 items passed, 1475 s
    PASS  ir           2 of 2 items passed, 1229 s
    OPEN  electrical   7 of 13 items passed, 622 s
            fail slew/func/SS: 3 pins over; worst place24936/A 0.3709 ns (at most 0.32), port[7].u_merge/lane_fifo[0].u_fifo/push_data_n[65]$_DFF_P_/D 0.338 ns (at most 0.32)
    FAIL  slack        30 of 31 items passed, 623 s
            fail pending/*: nothing fails under the pending row huacho_rast:slack: remove the row
    ERROR routing      4 of 5 items passed, 1260 s
            error rules: openroad exited with -9
    SIGNOFF FAIL huacho_rast (not signed off): 24 passed; failed: routing, slack; open: parasitics, electrical; ...

Setup is +1.382 ps at SS and hold +10.2 ps at FF, in both modes. The
slack row came off the pending list, and ``routing`` had been killed for
memory beside flat timing and drc (exit -9), so both ran again alone
(``--only routing,slack -j 2 --out build/signoff/routing_W``)::

    PASS  slack        30 of 30 items passed, 620 s
    PASS  routing      5 of 5 items passed, 1584 s

drc ran alone on run W's GDS (``--only drc -j 8 --out
build/signoff/drc_W``)::

    PASS  drc          3 of 3 items passed, 4103 s
            note: the deck ran on 753 of the die's 3762 windows; --seed draws others
            note: 332749 markers lie in 17 rules that stock blocks break too, and are not judged

Flat timing of run W (``scripts/flat_timing.py --jobs 1 --out
build/checks/flat``, the script of ``check-flat``, one session at a time)
ends with 9 failures::

    FAIL flat func slow: insertion 602.1 ps (limit 595) at u_intake/tri_ready$_DFF_P_/CLK
    FAIL flat func slow: worst setup slack -9.3 ps
    FAIL flat shift slow: insertion 602.1 ps (limit 595) at u_intake/tri_ready$_DFF_P_/CLK
    FAIL func slow top_setup: views 1.4 ps, flat -9.3 ps, difference +10.7 ps (limit 10)
    FAIL func slow into_walkers_setup: views 120.8 ps, flat 97.6 ps, difference +23.2 ps (limit 10)
    FAIL func fast top_setup: views 147.5 ps, flat 127.4 ps, difference +20.1 ps (limit 10)
    FAIL shift slow top_setup: views 1717.6 ps, flat 1732.9 ps, difference -15.3 ps (limit 10)
    FAIL shift slow into_walkers_setup: views 4620.8 ps, flat 4401.9 ps, difference +218.9 ps (limit 10)
    FAIL shift fast top_setup: views 2102.9 ps, flat 2120.7 ps, difference -17.8 ps (limit 10)

Every one of 86,191 flops is clocked, hold is +10.2 ps at FF flat, and the
walker scope passes in both modes at both corners, as on run V. The six
comparisons that fail are the two causes of ``runs/views_flat_V.rst``.

=================================== ============ ============ ============
figure                              run T        run V        run W
=================================== ============ ============ ============
route violations                    0            0            0
sign-off setup at SS                -74.6 ps     -31.1 ps     +1.4 ps
sign-off hold at FF                 +6.6 ps      +9.9 ps      +10.2 ps
slew pins over 0.32 ns at SS        419          10           3
latest flop at SS, flat             603.3 ps     600.3 ps     602.1 ps
block-wide skew at SS, flat         46.2 ps      66.0 ps      67.2 ps
=================================== ============ ============ ============

The latest flop moved from 600.3 to 602.1 ps between runs V and W on the
same clock cells, from the re-route's wires. The port paths that fail
flat (``quad_ready[5]`` into ``port[5].u_merge/port_n[75]``, -9.3 ps flat,
+8.6 ps on the views in the flow) are the reference-register difference
of ``runs/views_flat_V.rst``; register-to-register setup reads +1.4 ps in
both scopes.

On run W's final database ``check-vt`` passes (top 11,469 of 52,955
cells SLVT, 21.7%), ``check-channels`` passes (2.16 um widest) and
``check-joins`` passes (4,984 nets over 14 walker pairs, every loaded net
without a wire). ``make handoff`` builds both levels' files from run W
into ``build/handoff`` (the top's LEF check: 15 layers blocked over the
arm and foot, notch free). Not run on run W: reset.
