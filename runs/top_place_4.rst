Top placement with scan
=======================

Run F is run E of the top placement record with the top's own scan: the
11,423 flip-flops of the top are swapped for scan flip-flops after the
floorplan, each column's four walker chains are joined to
``scan_in[7:0]`` and ``scan_out[7:0]``, and the top's flip-flops are
stitched into chains 8 and 9 after global placement. It ran with
``make -f flow/top.mk top-place`` and ``top-report`` (4 threads) at commit
d87fe3c, on views of the routed walker.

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

Next
----

The column ends need a register of the top's own near the pins, so that
the port is driven from the foot, and the long wire from the latch then
ends at a scan input, which only shift mode uses. That turns the 962 um
into a shift-mode path at 10 ns, and a functional-mode exception through
the scan inputs, which needs its written reason and a proof that a scan
flip-flop with ``scan_en`` low ignores that input. It is not done yet, so
run F misses the 5% target at placement.
