Run T: the top rebuilt with the grid held off the walker edges
==============================================================

The build folder was lost with its machine, so both levels were rebuilt
from the committed files. Run T is the flow of run S (commit 0849cac and
the ECO fix of fc9aa5b) with one change at the floorplan: the top's grid
keeps 0.16 um from every walker (commit b97b3b5). It was made in
``build/flow/huacho_rast`` with ``make -f flow/top.mk top-place top-cts
top-grt`` on 8 threads and ``top-route`` on 14, then ``top-eco`` on 14.

Walker
------

``make gds-walker`` (8 threads) rebuilt walker v20 in 70 minutes, 23.6 of
them in detailed routing. Its final report gives +6.92 ps of setup at SS,
as v20 did, and its whole ``signoff run signoff/rast_walker.toml -j 6``
ends as before::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rast_walker: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Grid keep-out at the walker edges
---------------------------------

Runs R and S left 92 and 93 violations at the east walkers' quad pins.
On a probe floorplan of the top (the walker's placed abstract, the grid
made again by pdngen alone) the spine's M6 VSS straps ended 0.104 um from
the east column's M6 pins. They run east to reach the M7 VSS strap at
x = 163.728 to 164.272 um, which straddles the east walkers' edge at
164.202 um, so 130 M6 pins of the east column had a strap end within 1 um
and 28 of them had it on their own track. On the west side the nearest
strap ends 3.43 um from the pins. A pin so placed can only be reached
from M5, through a V5 via between the strap end and the walker, which
needs 0.227 um (M5 spacing to the walker's obstruction 0.072, half the
M5 wire 0.012, half the via's M6 landing 0.023, wide-metal spacing to the
strap 0.072, one M5 track 0.048).

The walker grid now has ``-halo 0.16``, which pdngen applies to the top's
straps around every walker:

============ ============================ ================= =============
halo (um)    nearest M6 strap end to a    same, at the 28   pdngen
             spine-side M6 pin (um)       blocked pins      warnings
============ ============================ ================= =============
0            0.104                        0.104             none
0.16         0.232                        0.264             none
0.40         straps cut back to 162.360                     139 PDN-0110
============ ============================ ================= =============

Only the 167 spine M6 VSS strap ends moved. Their vias to the M7 strap
at 163.728 um drop from 12 cuts to 9 (139 of them) or 6 (28), 585 of
204,780 V6 cuts. Straps, vias and rails over and beside the walkers are
otherwise unchanged, and every row's rails still reach both of its ends.
No drop analysis was run for the change before the sign-off run.

Placement, tree and global route
--------------------------------

The halo does not move any cell: placement, tree and global route repeat
run S's figures::

    worst slack max -16.21                                          (placement)
    [INFO FLW-0786] slow: walker clock pins 382.4 to 385.1 ps (2.7 ps apart), top registers 550.7 to 581.7 ps.
    [INFO FLW-0786] fast: walker clock pins 293.8 to 296.2 ps (2.4 ps apart), top registers 396.5 to 422.3 ps.
    [INFO RSZ-0032] Inserted 436 hold buffers.                        (global route)
    [INFO FLW-0009] Clock clk slack -19.867

Global routing used 15.58% of the resources with no overflow, and M6 and
M7 5.35% and 2.34%.

Detailed route
--------------

``make -f flow/top.mk top-route TOP_CORES=14`` took 41.3 minutes and
26.8 GB. It is the first top route to end clean:

============ ========= ========= ========= ========= =========
pass         0         1         2         3         4
============ ========= ========= ========= ========= =========
run S        --        --        755       104       93
run T        13,868    1,299     637       11        0
============ ========= ========= ========= ========= =========

Clock on the extracted route
----------------------------

The ECO stage extracts the routed top first. On that SPEF the walker clock
pins lie at 375.1 to 392.4 ps at SS (late rising, func constraints with
their derates), as on run S. The lower half of the block is the late one:

============================== ============ ============
walkers                        routed, SS   tree estimate
============================== ============ ============
rows 4 to 7 (4-7, 12-15)       375.1-379.6  382.4-383.1
rows 0 to 3 (0-3, 8-11)        388.8-392.4  382.4-385.1
============================== ============ ============

Stage by stage from the root to ``walker[0]`` and ``walker[15]``, the two
halves agree to 164.0 ps at the center's split. Below it each net of the
lower half is slower than the estimate (2.8, 1.8 and 0.9 ps on the last
three) and each of the upper half faster (2.0, 1.6 and 1.6 ps), and each
cell follows its input slew by about 1 ps. The extracted wire capacitance
shows why:

================================ ============= ============= =============
net (lower half / upper half)    lower, fF     upper, fF     R, ohm
================================ ============= ============= =============
``rows_0_3_1`` / ``rows_4_7_1``  17.6          14.3          1,812 / 1,726
``rows_0_1`` / ``rows_6_7``      14.6          12.8          1,819 / 1,632
``rows_0_0`` / ``rows_7_7``      16.8          10.4          1,848 / 1,742
================================ ============= ============= =============

The resistance is the same within 6%, while the lower half carries 15 to
60% more capacitance, most of it to ground after the extractor folds
small couplings in. The quad returns of every walker row run down the
spine side by side to the foot, so at row k the returns of all rows above
it pass the trunk. The trunk's neighbours are therefore denser in the
lower half than the estimate's single 0.123 fF/um (calibrated on run R's
trunk as a whole) assumes. We have not traced which wires add the
capacitance net by net. Row 0's run is also 16 um longer than the
other rows' (M7 guides of 74 um against 57).

The global router also left three of the trunk's inner nets partly off the
clock layers, already before its repair: ``clock_rows_6_6`` with 48 um of
M4 and 58 um of M5, ``clock_foot_1`` with 119 um of M5 and
``clock_foot_notch_1`` with 37 um of M5. The foot's run lies in the gcell
column under the M7 strap pair at x = 131.6 to 132.85 um, so no M7 track
was free along it. Row 6's pins are not late on extraction (379.4 and
379.6 ps), so this did not set the spread.

ECO stage
---------

``make -f flow/top.mk top-eco TOP_CORES=14`` read the extracted route as
run S's did::

    Routed, before the ECO:
    worst slack max -74.58
    tns max -837.81
    worst slack min 6.57

Its repair resized 112 cells and added 5 hold buffers, to -1.85 ps of
setup (``u_intake/tri_ready``) in its own session. Its detailed route then
stopped three times:

- First on ``u_setup/first_b[47]$_DFF_P_/SE`` (DRT-1231, no access point),
  as on run S. The retry could not find the pin, because the database
  keeps the escapes of bus bits in instance names
  (``u_setup/first_b\[47\]$_DFF_P_``) and the script had stripped them.
  The retry now looks the pin up as the router prints it (commit 368485f).
- Run again, it took the wires off ``net30461`` (that pin's scan enable
  branch) and routed on. It stopped after its second pass (1,179 and 890
  violations) on ``port[4].u_merge/lane_fifo[0].u_fifo/slot[1].stored_n[62]``'s
  SI pin, another untouched net.
- On that second stop the script took the wires off all 52,650 routed nets
  and routed the whole top again from its guides in the same session:
  14,732, 2,235, 1,573, 896 and 890 violations after passes 0 to 4 (733
  Metal Spacing, 78 Lef58EolKeepOut, 67 Short, 12 Lef58SpacingEndOfLine),
  714 of them on M2 and most in the foot's lower rows against the VDD and
  VSS rails. The routing stage, from the same guides, had ended at 0. The
  stage took 1 h 13 min in all.

Antenna check found no violation, and the final report on that database
reads -27.65 ps of setup at SS (TNS -82.4 ps). A layout with 67 shorts is
worse than one that misses setup, so run T's final database is the routed
top without the ECO (``top-gds`` straight after ``top-route``), and
``make gds-top`` leaves the ECO stage out until its re-route ends clean
(commit 4c656b2). Why the whole re-route in the ECO's session fell so far
behind the routing stage's was not found. The two differ in that the ECO
session had run the router twice before, removed and placed the fill
cells, and carries the repair's cells.

Final top and sign-off
----------------------

``make -f flow/top.mk top-gds`` on the route without the ECO took 7.9
minutes. Its final report reads -74.58 ps of setup at SS (TNS -0.84 ns),
as the ECO's extraction did. ``signoff run signoff/huacho_rast.toml
--only function,logic,layout,timing,project,lvs -j 8`` (drc left out,
22 minutes) gave::

    PASS  routing / lvs / ir      (only "nothing fails under the pending row ...: remove the row")
    PASS  equiv / rtl             (the same, for run M's rows on the RTL since changed)
    OPEN  parasitics   0 of 3 items passed
          4984 of 57796 loaded nets have no or partial parasitics: chain_data\[1000\], ...
    OPEN  electrical   6 of 13 items passed
          slew/func/SS: 419 pins over; worst walker[7].u_spine/place21711/A 0.5967 ns (at most 0.32)
          port_buffers: 3 ports meet logic with no buffer or pad between: scan_en, scan_out[8], scan_out[9]
    OPEN  slack        29 of 30 items passed
          setup/func/SS: -0.074585 ns, walker[7].u_spine/return_data[38]$_DFF_P_/QN to
          port[7].u_merge/lane_fifo[0].u_fifo/push_data_n[38]$_DFF_P_/D; 30 of 28545 endpoints miss
    FAIL  record       11 of 15 items passed (die and core area, setup and hold against run M's)
    SIGNOFF FAIL huacho_rast (not signed off): 20 passed; failed: equiv, rtl, routing, ir, lvs, record;
          open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, faults; not run: drc

Routing (the technology LEF's rules, no open or short), lvs (metal and
vias traced to every pin), the static drop on both rails, equivalence and
the RTL match pass for the first time on a finished top, so their pending
rows were removed. The 4,984 nets without parasitics are exactly the 14
walker-to-walker joins of 356 abutted pins: they have no wire, so the
extractor writes nothing for them. With those rows removed, a second run
with ``--record`` (the first such try was stopped by the machine's memory
limit beside flat timing) ends::

    SIGNOFF PARTIAL huacho_rast (not signed off): 25 passed; open: parasitics, slack, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

and wrote run T's figures to ``runs/signoff.csv``. Sign-off reads 241.2 mW for the block and a static
drop of 0.90% (6.3 mV) on the worse rail, against the top's 2.0% share.

``make handoff`` copied the walker's part, but the top's abstract
(``top_abstract.tcl``) failed its own check: the supply pins came out on
M1, M2, M6, M8 and M9 (732 shapes on each rail), not on the M9 mesh
alone, so the top's part was removed. Taking the supplies' special wires
below M9 off in the abstract's session did not change the 732 shapes, so
they come from elsewhere; not traced.

The project's own checks on the final layouts (``make -k -f
flow/checks.mk checks``):

================================ ==========================================
check                            run T
================================ ==========================================
scan shift, walker               4 chains of 1,168 and 1,169 flops, 0 failures
scan shift, top                  10 chains (9,344 to 9,352, 5,711, 5,712 flops), 28,058 cycles, 0 failures
reset, four-state                218 signal runs, 0 failures
SLVT share                       walker 20.0%, top 19.7% (limit 32%)
walker utilization               57.77%
channels                         2.16 um widest (limit 10)
stamp engine equivalence         passed (k-induction)
================================ ==========================================

Flat timing (``scripts/flat_timing.py --jobs 2`` on the final top, each
walker as its netlist and SPEF) in func mode:

================================ ================= =================
figure                           SS                FF
================================ ================= =================
flops with a clock arrival       86,191 of 86,191  86,191 of 86,191
insertion, latest flop           603.3 ps (fails)  441.0 ps
skew                             46.2 ps           33.1 ps
setup                            -74.6 ps (fails)  +108.6 ps
hold                             +21.3 ps          +6.6 ps
================================ ================= =================

The latest flop is ``u_dispatch/mark[3]`` in the foot, 8 ps over the
specification's 595 ps. Run R read 661.7 ps and 81.5 ps of skew; the
calibrated trunk took 58 ps off the insertion and 35 ps off the skew.

Shift mode gives the same insertion (603.3 ps at SS). Views against flat
(the top timed on the walker views, then flat) agree within 10 ps on 12
of the 16 figures. Hold into the walkers at FF reads 10.7 ps on the views
and 25.3 ps flat in both modes (views pessimistic by 14.6 ps), and shift
setup into the walkers at SS reads 4,609.7 ps on the views and 4,444.9 ps
flat (views optimistic by 164.8 ps on a path with over 4 ns to spare).
Neither was traced; the flat figures are the binding ones. The check ends
with 7 failures.
