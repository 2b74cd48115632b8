Walker from placement to GDS
============================

This run takes ``rast_walker`` (RTL v19, 56,253 synthesized cells) from
synthesis to GDS in ``build/flow/rast_walker`` with the committed flow,
one make target a stage (``walker-place``, ``walker-cts``, ``walker-grt``,
``walker-route``, ``walker-final``), 6 to 8 threads. Each stage was then
timed with ``walker-report``, one corner a session, against the functional
constraints with propagated clocks. Placed timing comes from
``walker-timing`` with ideal clocks.

Results
-------

=========== ======= ======= ======= ========= ======= ======== ======== ====== ====== ======== ==========
stage       WNS SS  TNS SS  hold FF insertion skew    overflow DRC      cells  util.  wall     parasitics
            (ps)    (ns)    (ps)    SS (ps)   SS (ps)
=========== ======= ======= ======= ========= ======= ======== ======== ====== ====== ======== ==========
synthesis   --      --      --      --        --      --       --       56,253 --     3.1 min  --
floorplan   --      --      --      --        --      --       --       --     --     3.5 min  --
place       -40.8   -2.28   -11.2   ideal     ideal   0.0996   --       57,535 59%    13.2 min placement
CTS         +9.5    0       +13.3   244.7     26.0    --       --       61,430 61.4%  7.6 min  placement
global rt.  +5.9    0       +14.4   252.2     28.0    0        --       61,782 61.7%  36.0 min global rt.
detail rt.  --      --      --      --        --      --       0        61,782 --     71.5 min --
final       +9.1    0       +4.0    232.1     25.2    --       0        61,782 61.7%  5.9 min  OpenRCX
ECO, final  +9.1    0       +4.3    232.1     25.2    --       0        61,786 61.7%  39.3 min OpenRCX
=========== ======= ======= ======= ========= ======= ======== ======== ====== ====== ======== ==========

Hold is at FF. Insertion and skew are at SS, over all 4,678 flip-flop and
latch clock pins, gated and free, on late arrivals. Cells leave out taps
and fillers. Utilization counts cells and taps over the core. Wall times
were taken while other jobs shared the machine.

Clock tree
----------

We build the tree from ``BUFx12f_ASAP7_75t_SL`` alone and estimate clock
wires as M5 (19 ohm/um, against the platform's average of 51) through our
own parasitics file, which every stage loads. The tree builder splits the
clock at the gate into three nets::

    [INFO CTS-0011]  Clock net "clk" for macros has 1 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1034 sinks.
    [INFO CTS-0010]  Clock net "gated_clk" has 3644 sinks.

It gave the free branch 80 buffers in 3 levels and the gated branch 241 in
4 levels, and then balanced the two with 4 delay buffers
(``CTS-0036 inserted 4 delay buffers``). The gated and the free branches
end within the same window, and the latest and earliest sinks are both
broadcast registers on the free branch. No own trunk or ``-clk_nets`` list
was needed.

Insertion at SS is 245 ps after the tree and 252 ps at global routing,
against the plan's 250 ps and the limit of 350 ps. Skew is 26 ps and 28
ps (plan 50, limit 80). With the 5% derates the spread from the earliest
early arrival to the latest late one is 55 ps and 58 ps. OpenSTA's
``report_clock_skew`` reads 206 ps, but its worst pair is a flip-flop
against the clock gate's own clock pin, which sits near the root::

    205.9 source latency reset$_DFF_P_/CLK ^
    -73.2 target latency u_gate.gate/CLK ^

That is the gate's enable check, which loses the tree's depth by
construction, and repair met it (``u_gate.gate/SE`` was the last setup
endpoint after the tree).

Repair after the tree
---------------------

The flow's own repair after the tree is off. Our hook sets
``::clock_tree_built``, reads the flow constraints again so that port
delays count from the tree's mean arrival, and repairs setup (10 ps
margin) and hold (15 ps margin) at SS and FF together. The flow
constraints leave ``scan_en`` free, so the shift paths into every ``SI``
pin are repaired too. That took 3,296 hold buffers, almost all of them on
scan stitches (``u_bcast.out_data[15]$_DFF_P_/SI`` was the last), and 3.4%
of cell area. Setup needed 47 resized cells and 11 buffers.

Once the global routes replaced the placement estimate, setup read -50.7
ps, and the flow's repair took most of the stage's 36 minutes, chasing the
10 ps margin on the tile stepper's probe registers. It ended at +1.3 ps,
short of the margin, with 91 more hold buffers::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 91 hold buffers.

Shift mode read 12.3 ps of hold at FF after global routing and 3.8 ps on
the final walker, where functional hold at FF is 4.0 ps. Extraction took
11 ps of the 15 ps hold margin.

Routing and final
-----------------

Detailed routing took 71 minutes on 7 threads with the machine shared. It
left 12,283 markers after the first pass, 1,550 after the second and one
from the third on, a spacing marker between the wire leaving
``bcast_in_data[170]`` and the end of a VSS strap on M5::

    violation type: Metal Spacing
        srcs: net:bcast_in_data[170] net:VSS
        bbox = (54.4560, 0.2470) - (54.5100, 0.3710) on Layer M5

The pin's edge stands 54 nm from the strap, which ends 41 nm above the
die edge, so the pin's keep-out in ``walker_pins.tcl`` (one track pitch
from the strap) leaves too little room next to a strap end. The router
cleared it at iteration 17 (``Number of violations = 0``). The final
report, with OpenRCX parasitics at both corners, reads setup +9.07 ps.
``check_floorplan.tcl`` passes on ``6_final.odb`` (utilization 62.11%
with taps, 356 south pins mirrored on the north edge).

The first final netlist stopped Yosys in sign-off's netlist checks::

    ERROR: Cannot add cell `\scan_polarity_1' because a signal with the same
    name was already created

``scan_stitch.tcl`` names a chain's polarity inverter and its output net
alike, which OpenROAD and OpenSTA accept (with ``STA-1652`` warnings on the
SPEF) and Yosys does not. A final-report hook (``walker_final.tcl``) now
renames any net that shares an instance's name (``scan_polarity_1`` and
``scan_polarity_3``) before the netlist, DEF and SPEF are written.

Sign-off
--------

The whole sign-off run on the routed walker (before the scan output
buffers, ``-j 6`` beside the view runs) took 21 minutes and ended::

    FAIL  electrical   12 of 13 items passed, 375 s
          fail port_buffers: 4 ports meet logic with no buffer or pad between:
          scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for rast_walker
    SIGNOFF FAIL rast_walker (not signed off): 25 passed; failed: electrical, record

Every other check passed, timing among them (``slack`` 30 of 30 items,
``clocks`` 10 of 10, ``constrained`` 19 of 19), with setup slack 9.07 ps,
hold slack 6.5 ps, 13.9 mW and a die of 12,058 um2. ``drc`` ran its deck
on 36 of the die's 132 windows. ``structure`` took the four lockup latches
on their ``[[allow]]`` entry, and ``lvs`` traced metal and vias only, since
the kit has no LVS deck.

``scan_stitch.tcl`` connects each lockup latch straight to its
``scan_out`` port. Rather than route the walker again, a scripted ECO
(``walker-eco``, ``walker_eco.tcl``) reads ``5_route.odb``, removes fill,
inserts a ``BUFx2`` beside each latch with every other cell locked, routes
the four split nets incrementally, fills again and replaces
``5_route.odb``, after which ``walker-final`` runs again.

The ECO took 33 minutes on 8 threads, nearly all of it in detailed
routing, which passes over the whole die however small the change. It
left 14 markers after its first pass, 13 after the second and none after
the third, and the final report read setup +9.08 ps again. In the second
whole sign-off run, on the walker after the ECO, ``electrical`` now passes
its port buffers and fails only on the pending row that we then removed::

    fail pending/port_buffers: nothing fails under the pending row
    rast_walker:electrical:port_buffers: remove the row

That run, the comparison of the new views and their failing-input test
were still going when this record was written. The views section gives
the figures of the walker before the ECO.

Views
-----

``walker-views`` writes the abstract LEF and the SS, TT and FF Liberty
views from ``6_final.odb`` and its SPEF, one corner a session, with
propagated clocks, zero source latency and no input drivers. It then runs
``check_floorplan.tcl`` on ``6_final.odb``, which passes.

``walker-views-check`` (``compare_walker_views.tcl``) times the routed
netlist with its SPEF and, in a second OpenSTA session, a harness that
holds the walker as its Liberty cell, under the same clock (10 ns,
propagated), drivers (``BUFx4_ASAP7_75t_R``), loads and zero port delays,
with no derate or uncertainty. For every port it takes the worst slack of
each edge and check: setup and hold from each input to the registers, any
input to output path, and the clock to each output. On the views of the
walker before the ECO it read::

    FAIL slow: 3176 port paths, worst difference 17.5 ps (quad_valid fall min clock), 720 beyond 10 ps
    FAIL typical: 3176 port paths, worst difference 12.9 ps (quad_valid rise min clock), 153 beyond 10 ps

The fast corner agreed within 10 ps. All but one failing path are minimum
clock-to-output paths. Every setup and hold path from an input agreed, and
one maximum clock-to-output path missed (``quad_data[7]`` rising at SS,
10.1 ps optimistic). The
cause is the cell library. ASAP7 gives each input pin a capacitance range
(0.82 to 1.12 fF on a buffer), and OpenSTA times minimum paths on the low
end, so the same register-to-port path reads about 5% faster for hold
than for setup (``bcast_out_data[5]`` at SS: 354.0 ps against 373.5 ps,
with no derate). A Liberty arc has one table, and ``write_timing_model``
fills it from the maximum path, so the views give the top minimum output
times up to 17.5 ps late at SS and 12.9 ps late at TT. That hides hold at
the top by as much, and FF, where hold binds, is within the limit. The views
stay as written and the check stays failing. We plan a minimum view for
each corner, read with ``read_liberty -min`` at the top, and until then
the top's hold must be judged on flat timing.

``walker-views-fails`` copies the SS view with 30 ps added to the rising
clock-to-output table of ``quad_valid`` (``tests/cases/walker_view_skewed.tcl``)
and requires the comparison to name that path. It did::

    FAIL quad_valid slow: rise max clock slack 9555.3 ps in the view, 9579.2 ps in the netlist

Not checked
-----------

- The end of the second sign-off run and the comparison of the views
  written after the ECO (see above).
- ``record``: ``runs/signoff.csv`` has no walker row until a run with
  ``--record`` on the final walker.
- ``drc`` ran the deck on a sample of 36 of 132 windows, and ``lvs``
  extracted no devices.
- The top has not been placed on the routed walker's views, and no flat
  timing of the two levels was run.
- ``walker_pins.tcl`` still keeps pins one track pitch from a strap, which
  left the one marker that the router needed 17 iterations to clear.
