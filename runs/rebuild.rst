Rebuild on a new machine
========================

The build folder of the last session was lost with its machine, so the
walker was rebuilt from the committed files, one make target a stage as
``make signoff`` runs them (``walker-place walker-cts walker-grt
walker-route walker-eco walker-final walker-views``, 8 threads, with the
top's placement and tree running beside it on 4 to 6 threads). It started
at 12:28 and wrote its last view at 15:29.

Walker stage times
------------------

Wall times from the flow's logs.

============================ ========== ===============================================
stage                        wall       result
============================ ========== ===============================================
synthesis                    2.6 min    56,253 cells, as at commit 042cd5c
floorplan, taps, grid        3.5 min
placement                    12.1 min
clock tree and its repair    6.6 min    setup +9.5 ps, hold +15.0 ps (as last session)
global route and repair      35.5 min   setup +5.9 ps, no overflow
detailed route               66.5 min   0 violations
ECO (scan output buffers)    about 30   0 violations after its detailed route
fill, final report, GDS      6.5 min    setup +9.08 ps, as last session
views (three sessions)       about 15
============================ ========== ===============================================

The rebuilt walker repeats the last session's figures: the flow's final
report gives +9.08 ps of setup at SS, as the signed-off walker did.

The floorplan check on the routed walker (``walker-check
WALKER_STAGE=6_final``) crashed, because dbWire offers no list of shapes in
Tcl. It now reads the signal wires back from a DEF, and passes: 414 rows,
356 mirrored south pins, 83 east pins, supply pins on M6 alone, no shape
above M6, four chains of 1,168 or 1,169 flops, every SE pin on scan_en.
``make -f flow/flow.mk walker-wire-fails`` adds a piece of M7 wire to the
net ``idle`` of the routed walker and sees the check fail with
``FAIL shapes above M6 on idle``.

``make -f flow/checks.mk check-scan-walker`` on the rebuilt walker shifted
all four chains (1,168, 1,169, 1,168 and 1,169 flops, 3,509 cycles) with
no failure.

Second rebuild (run T)
----------------------

The build folder was lost again with its machine. ``make gds-walker``
(8 threads, nothing beside it) rebuilt walker v20 in 70 minutes, from
14:36 to 15:46: synthesis 0.9, placement 5.0, tree 3.4, global route 10.2,
detailed route 23.6 minutes (0 violations), then the ECO, the final stage
and the three views. The final report gives +6.92 ps of setup at SS, as
v20 did, and the walker's whole ``signoff run`` (``-j 6``, 13 minutes)
ended SIGNOFF PASS with 28 checks passed and the record check's 16 items
within 2% of ``runs/signoff.csv``. The top was then rebuilt as run T
(``runs/top_route_8.rst``): placement 13, tree 9, global route 16 and
detailed route 41 minutes.

A CI dry run of commit 2b49181 from a clean clone with an empty HOME
passed in 10 min 39 s beside the walker's build.
