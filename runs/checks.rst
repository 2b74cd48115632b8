Own checks
==========

The sign-off command judges one level at a time, so the project keeps its
own scripts for scan shift, reset, the SLVT share, walker utilization, the
channels between walkers, and flat timing with clock insertion and skew.
They run from ``flow/checks.mk``. Every check reads the final databases of
``build/flow`` unless it is given others, prints one ``ok`` or ``FAIL``
line per item and a last line with its figure, and fails when an input is
missing. Each has a target that feeds it a bad input and expects its
``FAIL`` line.

=============== ======================== ========================= =========================================
check           target                   bad-input target          bad input
=============== ======================== ========================= =========================================
scan shift      ``check-scan-walker``,   ``check-scan-fails``      two neighbouring flops of chain 0 trade
                ``check-scan-top``                                 places in the netlist
reset           ``check-reset``          ``check-reset-fails``     the walker's queue count loses its reset
SLVT share      ``check-vt``             ``check-vt-fails``        every RVT cell of the walker made SLVT
utilization     ``check-util``           ``check-util-fails``      die and core grown by a fifth
channels        ``check-channels``       ``check-channels-fails``  die grown 12 um north
flat timing     ``check-flat``           ``check-flat-fails``      the walker's SPEF missing
=============== ======================== ========================= =========================================

The scripts are ``scripts/scan_shift.py`` with ``scripts/scan_chains.tcl``,
``scripts/reset_xcheck.py``, ``scripts/vt_share.tcl``,
``scripts/walker_util.tcl``, ``scripts/top_channels.tcl`` and
``scripts/flat_timing.py`` with ``scripts/flat_timing.tcl``.

How they work
-------------

- Scan shift. The chain order is traced in the database from each
  ``scan_in`` port through buffers, inverters, scan flops and lockup
  latches to its ``scan_out`` port, and at the top through each walker by
  its own chain file. The netlist is written from the same database and
  simulated in Icarus with the platform's cell models, renamed for LVT and
  SLVT. Two patterns of the longest chain's length are shifted through
  every chain at 100 MHz with ``scan_en`` high. Each chain must return
  both unchanged after as many cycles as it has flops, and a snapshot of
  every flop after each pattern must match its place in the traced order.
  The second pattern is the first with every other bit flipped, so two
  neighbouring flops that trade places always show.
- Reset. Icarus 13 cannot elaborate the RTL's whole-array assignments, so
  Yosys's slang front end elaborates each level as synthesis does, and the
  process-level netlist is simulated with every register starting at X.
  After 4 idle cycles ``rst_n`` is low for 1 cycle, and in a second run
  for 16, with all inputs idle and every port ready. The outputs that reset
  forces low must be known from the first reset edge (a, or a + 1 in the
  walker), and everything else that flow control reads from edge b + 6,
  after which the top takes its first packet. At the top that is 104
  signals: the ports, each lane's mask, the walker pins, the spine stages,
  the grants and the foot registers.
- SLVT share. The requirements set 32% of cells, so the check counts cells
  by their threshold voltage, with taps, fillers, decaps and the walker
  macros left out, and prints the area share beside it.
- Walker utilization. Neither the requirements nor the specification give
  a tolerance on the 58% of the plan, so we hold the walker to 58% plus
  or minus 3 points (cells and taps over the core, fillers and decaps left
  out). The floorplan check of CI keeps its own window of 57.5% to 64%.
- Channels. Every gap around each walker is measured: to the next walker
  of its column, to the spine rows, to the foot rows, to the die's west and
  north edges and to the notch. Each must be between 0 and 10 um.
- Flat timing. One ``sta`` session for each mode and corner reads both
  final netlists, the top's SPEF and the walker's SPEF under each of the
  16 instance paths, and the mode's SDC, with propagated clocks. A second
  session reads the top with the walker's Liberty view, and a third the
  walker alone. Setup and hold must be met everywhere, and the top's own
  endpoints and the walker input pins must show the same worst slack flat
  and with views within 10 ps, the accuracy that the requirements ask of
  the views. Insertion (latest rising clock at any flop) and skew (spread
  of those arrivals) are held to 595 and 100 ps flat and 350 and 80 ps in
  the walker, at both corners in func mode.

Runs on the current databases
-----------------------------

No final database exists yet: the walker and the top were being taken to
GDS while these checks were written. With the default inputs every check
fails and names the missing file. We ran them instead on the placed walker
of run v19 (``build/walker_timing/flow_v19``) and the placed top of run C
(``build/flow/huacho_rast``), whose walker macro is an earlier outline.

====================== =========================================== ======= ===============================
check                  figure                                      verdict bad input
====================== =========================================== ======= ===============================
scan shift, walker     4 chains of 1,168 / 1,169 / 1,168 / 1,169   FAIL    chain 0: 2 flops hold the
                       flops, both patterns intact, every flop in          wrong bit, first at place 100,
                       place; netlist has a name clash (below)             while both patterns still come
                                                                           out intact
scan shift, top        chains do not trace: no scan flops and no   FAIL    --
                       chain ports in the top (7,822 plain flops)
reset, walker          5 of 5 signals known, resets of 1 and 16    ok      idle and credit unknown one
                       cycles                                              edge after a + 1, quad_valid
                                                                           six edges after
reset, top             104 of 104 signals known, both lengths      ok      --
SLVT share             walker 19.5% (11,246 of 57,535 cells, 17.7% ok      walker 81.6%
                       of area), top 24.9% (8,168 of 32,821, 20.7%
                       of area)
walker utilization     58.73% (7,012 of 11,939 um2)                ok      40.72%
channels               widest 2.16 um (north edge), walkers to     ok      14.16 um at the north edge
                       spine rows 1.01 and 1.03 um, to foot rows
                       0.54 um, columns abutted
flat timing            see below                                   FAIL    names the missing SPEF
====================== =========================================== ======= ===============================

Both placed databases have no clock tree, so their clock figures are
those of an unbuffered clock net and say nothing about the tree. On the
walker alone with placement parasitics (func, slow) the session gave:

::

    figure setup -6864.3 u_emit.quad_valid$_SDFF_PP0_/QN quad_valid
    figure insertion 6523.4 u_sample.offset_1[599]$_DFF_P_/CLK
    figure skew 5695.6 reset$_DFF_P_/CLK u_sample.offset_1[599]$_DFF_P_/CLK

The flat and views sessions of the top (func, slow) ran through
``flat_timing.py`` in 18 minutes, with a peak of 13.7 GB in the flat one:

::

    FAIL flat func slow: worst setup slack -203027.2 ps
    FAIL flat func slow: insertion 289333.0 ps (limit 595) at walker[15].u_walker/u_sample.offset_1[549]$_DFF_P_/CLK
    FAIL views func slow: worst setup slack -145676.3 ps
    FAIL func slow top_setup: views -143973.8 ps, flat -201071.0 ps, difference +57097.2 ps (limit 10)
    FAIL func slow into_walkers_hold: views -49564.2 ps, flat -142543.4 ps, difference +92979.2 ps (limit 10)

The view was the CI walker's, which comes from another walker, and
neither level has a clock tree, so the views and flat figures were not
expected to agree. The run shows that both sessions read, link and report
the whole block and that the comparison is made.

Findings
--------

- The walker netlist written from the database does not read in Icarus.
  ``scan_stitch.tcl`` names the polarity inverter of chains 1 and 3 and
  its output net alike (``scan_polarity_1``, ``scan_polarity_3``), and a
  Verilog module cannot hold a net and an instance of one name. ``sta``
  reads the netlist but then cannot annotate those two nets from the SPEF
  (warning STA-1652). The scan check reports the clash as a failure and
  simulates a copy with the nets renamed. Naming the net apart in the
  stitch script clears it.
- The top has no scan yet. Its 7,822 flip-flops are plain DFFHQN, its
  ``scan_in`` ports reach no load and its ``scan_out`` ports are tied.
  With the RTL as it is, the first walker of each column has its
  ``scan_in`` tied low and the last walker's ``scan_out`` is open. A copy
  of the top database with chains 0 to 7 joined to the columns by hand
  traced as planned (8 walkers a chain, 9,344 and 9,352 flops, data
  unchanged), so the top's trace and its check of the arrangement work.
- The shift simulation took 9.5 minutes for the walker (3,509 cycles,
  59,000 cells). The top has 8 times longer chains and 16 times the cells,
  which we estimate at about a day in Icarus, so ``check-scan-top`` has
  not been run through a simulation. Verilator accepts the cell models,
  but had not compiled the walker after 20 minutes.
- The flat session of the top needs about 14 GB and 17 minutes for
  each mode and corner, so ``check-flat`` runs one session at a time by
  default (``FLAT_JOBS``) and takes over an hour for all twelve. Reading
  the SPEF files with ``-reduce`` kept the memory about the same but cut
  the delay of the unbuffered clock net from 289 ns to 26 ns, so the
  sessions read the parasitics in full, as sign-off does.
- In shift mode ``scan_en`` holds every clock gate open by case
  analysis, and OpenSTA then passes no clock edge through the gate, so the
  flops behind it show no clock arrival. Insertion and skew are therefore
  measured in func mode only. The tree is the same in both modes.
- The reset check holds only with idle inputs. A register behind the
  walker's clock gate that loses its reset stays hidden, since the gate is
  closed after reset (the skid buffer count of ``walker_emit`` was tried
  first and passed).

On the routed walker and the placed top
---------------------------------------

Taken later on the walker's ``6_final.odb`` (after its ECO) and on the top
of runs F and G (``runs/top_place_4.rst``):

========================= ================================================ =======
check                     result                                           verdict
========================= ================================================ =======
``check-scan-walker``     4 chains of 1,168, 1,169, 1,168 and 1,169 flops  ok
                          shift two patterns intact, every flop in place
``check-util``            62.11% of the core against 58% +/- 3 points      FAIL
``check-vt``              walker 21.0% SLVT of 61,786 cells, top 20.8%     ok
                          of 40,153 (run F)
``check-channels``        widest 2.16 um, columns abutted (run F)          ok
``check-reset``           5 of 5 and 104 of 104 control outputs known      ok
``top_scan_shift.py``     run G: ten chains shift two patterns intact,     ok
                          ``scan_en`` at all 11,522 enable pins
========================= ================================================ =======

The walker's utilization grew from the floorplan's 58% by the tree's 576
buffers and the 3,300 hold buffers of the repair after it. It stands in
``signoff/pending``.

Not checked
-----------

- A final database of the top: none exists yet.
- The top's shift simulation on a routed top (run G's placed netlist
  passed).
- Insertion and skew with a clock tree on the flat design, and the
  comparison of views with flat timing on extracted parasitics
  (``check-flat``), which needs the routed top.
