Top placement with scan
=======================

Run F is run E of the top placement record with the top's own scan: the
11,423 flip-flops of the top are swapped for scan flip-flops after the
floorplan, each column's four walker chains are joined to
``scan_in[7:0]`` and ``scan_out[7:0]``, and the top's flip-flops are
stitched into chains 8 and 9 after global placement. It ran with
``make -f flow/top.mk top-place`` and ``top-report`` (4 threads) at commit
d87fe3c, on views of the routed walker. Run G is the same with the column
gates below.

The swap and the stitch reported::

    top scan swap: 11423 flops replaced by scan flops.
    top scan swap: scan_in[0:3] into walker\[0\].u_walker, scan_out from walker\[7\].u_walker.
    top scan swap: scan_in[4:7] into walker\[8\].u_walker, scan_out from walker\[15\].u_walker.
    top scan chain 8: scan_in[8], 5711 flops, scan_polarity_8, scan_lockup_8, scan_out[8], 7473 um from pin to pin, longest hop 102 um.
    top scan chain 9: scan_in[9], 5712 flops, scan_lockup_9, scan_out[9], 8584 um from pin to pin, longest hop 100 um.

Result
------

============================ ================= =================
figure                       run E             run F
============================ ================= =================
top scan                     none              chains 8 and 9, columns joined
SS setup WNS                 +1.0 ps           -852.7 ps
SS setup TNS                 0.0 ns            -5.85 ns
failing endpoints            0                 12
hold WNS, ideal clocks, FF   -7.3 ps           -8.6 ps
global-route overflow        0                 0
top cells                    37,321            40,153
============================ ================= =================

Eight of the twelve failing endpoints are the column chains' ends::

    -852.7 ps    8    962 um  walker.u_walker/scan_out -> scan_out
      -3.6 ps    2    126 um  u_setup/first_rows -> u_setup/word
      -3.0 ps    2    149 um  u_intake/link_data -> u_setup/first_rows

Every walker chain leaves on the walker's north edge through a lockup
latch, which changes at the falling edge. The last walker of a column sits
at the top of the arm, and the top's ``scan_out`` pins are on the south
edge, so the path runs 962 um from a latch that launches at 500 ps to a
port whose functional budget leaves it until 570 ps. No buffering can
meet that. The four paths inside the setup unit are within 4 ps, so the
rest of the top places as run E did.

Run G
-----

The column ends now pass through a gate at the foot
(``scan_column_gate_0`` to ``_7``, an AND of the walker column's tail and
``scan_en``) on their way to ``scan_out[7:0]``. In functional mode the
sign-off constraints hold ``scan_en`` low by case analysis, so the port is
held low, as the RTL ties it, and the 962 um path carries data only in
shift mode, at 10 ns. The flow's constraints leave ``scan_en`` free for
hold repair of the shift paths, so they check the path to those eight
ports at the shift period (a multicycle of 10, written with its reason in
``constraints/huacho_rast_flow.sdc``). No exception is added to the
sign-off constraints.

============================ ================= =================
figure                       run F             run G
============================ ================= =================
SS setup WNS                 -852.7 ps         -2.1 ps
SS setup TNS                 -5.85 ns          -3.5 ps
failing endpoints            12                2
FF setup WNS                 -570.4 ps         +36.7 ps
hold WNS, ideal clocks, FF   -8.6 ps           -8.8 ps
global-route overflow        0                 0
top cells                    40,153            40,139
============================ ================= =================

The two failing endpoints are the carry chain inside the setup unit
(``u_setup/first_rows`` to ``u_setup/word``, 110 um). The floorplan check
passed 18 of 18 items on run G's placed database, and the top's scan trace
(``scripts/top_scan_shift.py --trace-only``) followed all ten chains:
eight columns of eight walkers each, and the top's chains 8 and 9 with
5,711 and 5,712 flip-flops, with ``scan_en`` reaching all 11,522 enable
pins. Run G is in ``build/flow/huacho_rast`` (run F was moved aside).

The shift simulation of run G's netlist (``scripts/top_scan_shift.py``,
gate-level top with each walker as a model of its four chains, 33 minutes in
Icarus) passed every chain::

    top scan shift: 10 chains of 9344, 9352, 9344, 9352, 9344, 9352, 9344, 9352, 5711, 5712 flops, 28058 cycles; 0 failures

Not checked
-----------

- Run G's global route had no overflow (1,105,113 um of wire), so no
  congestion report was written and no new picture was drawn; the README's
  picture is run E's.
- Neither run has a clock tree. Run E's tree record applies.
