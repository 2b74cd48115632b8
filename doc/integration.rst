Huacho-RAST integration notes
=============================

Huacho-RAST is placed on the chip as one hard macro, ``huacho_rast``, an
L-shaped block on ASAP7 that holds sixteen hardened walkers
(``rast_walker``) and its own control. The setup unit sits in the notch of
the L and drives the triangle link into the foot. The eight quad ports
leave on the south edge towards the shader cores. The block has one clock,
one synchronous reset and ten scan chains. Its signals route up to M7,
and its supply mesh is on M8 and M9.

These notes are for the team that places the block. Function, ports and
packets are in the specification and the interface note. We give here what
the chip sees of the block, and where each figure comes from. A figure
without a run is a rule of the design, not a measurement.

Hand-off views
--------------

``make handoff`` copies the views from the final databases of the flow
folders (``build/flow/rast_walker``, ``build/flow/huacho_rast``) into
``build/handoff`` (``HANDOFF_DIR``) and writes a ``MANIFEST`` there with
each file's size and SHA-256, the commit of the checkout that assembled it
and whether tracked files differed from that commit. ``make signoff`` builds
it after both layouts. The target stops and names the file when an input is
missing or empty, when a view or GDS is older than its final database, when
the walker abstract lacks supply pins or obstructions, or when the top's
netlist does not hold the walkers as macros. The walker's part has been
assembled from the walker of the current rebuild. The top's part waits
for the top's final database.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - file
     - contents
     - made by
   * - ``rast_walker/rast_walker.gds``
     - walker layout
     - flow, final stage
   * - ``rast_walker/rast_walker.lef``
     - walker abstract: pins, supply pins on M6, the whole walker as obstruction on every layer it uses
     - ``walker_abstract.tcl``
   * - ``rast_walker/rast_walker.v``
     - walker netlist
     - flow, final stage
   * - ``rast_walker/rast_walker_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - walker timing at SS, TT and FF
     - ``walker_abstract.tcl``, one corner a session
   * - ``rast_walker/rast_walker.spef``
     - walker parasitics (OpenRCX)
     - flow, final stage
   * - ``rast_walker/rast_walker_func.sdc``, ``_shift.sdc``
     - walker constraints by mode
     - ``constraints/``
   * - ``huacho_rast/huacho_rast.gds``
     - block layout with the walkers merged in
     - flow, final stage
   * - ``huacho_rast/huacho_rast.lef``
     - abstract of the L (see Outline)
     - ``top_abstract.tcl``
   * - ``huacho_rast/huacho_rast.v``
     - block netlist, walkers as macro instances
     - flow, final stage
   * - ``huacho_rast/huacho_rast.spef``
     - block parasitics (OpenRCX), without the walkers' insides
     - flow, final stage
   * - ``huacho_rast/huacho_rast_func.sdc``, ``_shift.sdc``
     - block constraints by mode
     - ``constraints/``

The walker's LEF and Liberty files are the ones that the block's sign-off
reads for the walker macro. ASAP7 has one set of OpenRCX rules, so each
level has one SPEF, and the same extraction serves every corner. The block
is handed over without a Liberty view of its own. The chip times it from
its netlist and SPEF, with the walkers either as their Liberty views or as
their netlist and SPEF (see On-chip variation).

Outline
-------

The block is an L. The arm on the west holds two columns of eight walkers
with the spine between them, the west column in R0 and the east column
mirrored (MY), so that both quad edges face the spine. Each column abuts
walker on walker, and the broadcast and scan chains pass pin to pin. The
foot runs along the whole south side and under the notch. The notch is
100.02 um wide, east of the arm and above the foot, up to the north edge.

The regions across the die are listed under the pin table below and are
generated with it from the walker abstract. Walker v20 is 115.614 x
112.32 um (``runs/walker_route_2.rst``). The heights follow from the
foot's height, which the top's floorplan sets from its synthesized cells
and the wires that cross the foot, so they are not known before that
floorplan is made. The die is
the foot, eight walkers (898.56 um) and a 2.0 um channel at the north edge,
rounded up to a row. The die-area goal of 382,000 um² leaves a foot of at
most about 105 um at this width.

Nothing of the block lies in the notch: no rows, cells, wires or grid. The
floorplan blocks the notch on every routing and cut layer, and the foot's
top row stops 1.0 um short of it. The floorplan check of the placed top
holds the notch to this. Plain channels inside the block are at most
10 um: the columns are abutted, and the widest gap on run W's layout was
2.16 um (``check-channels``). The die edge is the block edge on all sides,
so the chip's own channels start there.

The top's LEF is written from its final database by ``top_abstract.tcl``.
Written plainly, ``write_abstract_lef`` blocks the notch in both of its
modes: with ``-bloat_occupied_layers`` every layer gets the die's bounding
box, and without it the floorplan's notch blockages come out as
obstructions on every layer up to Pad. We tried both on a stand-in of the
L. The script therefore leaves the notch blockages out in its session,
adds the arm and the foot as obstructions on every layer that the block
uses (M1 to M9 and the cells' implant layers), and writes the abstract
shape by shape without bloat, so that each layer comes out as exactly the
two rectangles of the L. It then reads the LEF back and fails if an
obstruction reaches into the notch, if a layer does not cover the L
exactly, if a pin is missing or off the south and notch edges, or if a
supply lacks its M9 pins. Pad is left free over the block.

Note that LEF ``SIZE`` is the bounding box, and the ASAP7 technology LEF
has no overlap layer to describe an L. A placer therefore treats the
setup unit in the notch as an overlap with this macro, and the chip's
floorplan must place it as a fixed instance with that overlap allowed.

Pins
----

Every signal pin is on M5, 0.024 um wide and reaching 0.24 um into the
block. The south pins stand on the die's south edge under the arm. The
link pins stand on the foot's north edge inside the notch (at the foot's
height) and face the setup unit. There are no pins on the west, north and
east edges.

``flow/scripts/top_pins.tcl`` spreads each row evenly over its edge, 2 um
in from each end, and centres it. The pins stand the same whole number of
M5 tracks apart, the most that fits and at least two, which on this
outline is every fourth track on the south edge and every fifth in the
notch. The south row runs port by port from
west to east, each port as ``quad_valid``, ``quad_ready`` and its 144 data
bits, with the clock, reset, scan and ``idle`` pins between ports 3 and 4,
under the spine.

The table is generated by ``scripts/top_pin_table.tcl`` (``make -f
flow/handoff.mk pin-table``). With a top database it reads the pins as
placed. This one was made by running the pin script on an empty top with
the walker abstract and the RTL's ports, on an outline sized as
``top_floorplan.tcl`` sizes it across the die. Offsets are pin centres from the die's west edge. A range lists
its bits in the order of the offsets.

.. pin table begin

.. Generated by scripts/top_pin_table.tcl from the rules of top_pins.tcl on the outline of rast_walker.lef, 48.546 um spine.

===== ======================== ===== ========== ========= ========== =====
edge  pins                     layer first (um) last (um) pitch (um) count
===== ======================== ===== ========== ========= ========== =====
south ``quad_valid[0]``        M5    25.500                          1
south ``quad_ready[0]``        M5    25.692                          1
south ``quad_data[0:143]``     M5    25.884     53.340    0.192      144
south ``quad_valid[1]``        M5    53.532                          1
south ``quad_ready[1]``        M5    53.724                          1
south ``quad_data[144:287]``   M5    53.916     81.372    0.192      144
south ``quad_valid[2]``        M5    81.564                          1
south ``quad_ready[2]``        M5    81.756                          1
south ``quad_data[288:431]``   M5    81.948     109.404   0.192      144
south ``quad_valid[3]``        M5    109.596                         1
south ``quad_ready[3]``        M5    109.788                         1
south ``quad_data[432:575]``   M5    109.980    137.436   0.192      144
south ``clk``                  M5    137.628                         1
south ``rst_n``                M5    137.820                         1
south ``scan_en``              M5    138.012                         1
south ``idle``                 M5    138.204                         1
south ``scan_in[0:9]``         M5    138.396    140.124   0.192      10
south ``scan_out[0:9]``        M5    140.316    142.044   0.192      10
south ``quad_valid[4]``        M5    142.236                         1
south ``quad_ready[4]``        M5    142.428                         1
south ``quad_data[576:719]``   M5    142.620    170.076   0.192      144
south ``quad_valid[5]``        M5    170.268                         1
south ``quad_ready[5]``        M5    170.460                         1
south ``quad_data[720:863]``   M5    170.652    198.108   0.192      144
south ``quad_valid[6]``        M5    198.300                         1
south ``quad_ready[6]``        M5    198.492                         1
south ``quad_data[864:1007]``  M5    198.684    226.140   0.192      144
south ``quad_valid[7]``        M5    226.332                         1
south ``quad_ready[7]``        M5    226.524                         1
south ``quad_data[1008:1151]`` M5    226.716    254.172   0.192      144
notch ``tri_valid``            M5    283.500                         1
notch ``tri_ready``            M5    283.740                         1
notch ``tri_data[0:383]``      M5    283.980    375.900   0.240      384
===== ======================== ===== ========== ========= ========== =====

=========== ======= =======
region      x0 (um) x1 (um)
=========== ======= =======
die         0.000   379.836
west column 0.000   115.614
spine       115.614 164.202
east column 164.202 279.816
notch       279.816 379.836
=========== ======= =======

.. pin table end

Against the neighbours:

- The triangle link (386 pins, 92.4 um) lies on the notch floor between
  x = 283.5 and 375.9 um. The setup unit's matching pins must face it from
  above. The link is registered at once in ``rast_intake``, at the notch,
  and ``tri_ready`` is a register output.
- The quad ports lie on the south edge between x = 25.5 and 254.2 um, port
  0 at the west end and port 7 at the east end, one 28.03 um group a port.
  The walker behind each lane is given in the interface note (Quad lane
  and quad port). The port registers sit at the south edge.
- ``clk``, ``rst_n``, ``scan_en``, ``idle`` and the twenty scan pins lie
  together at x = 137.6 to 142.0 um, under the spine.

Power
-----

The top drops from an M8/M9 mesh through M7 onto the walkers' supply pins
and onto its own rows. Its M9 straps are the block's supply pins, and the
chip connects to them from above, with Pad straps and V9 vias, or runs
M9 straps of its own onto them at the block's edges, at the same pitch and
offset.

====== ======= ============================================= =====================
level  layer   straps                                        role
====== ======= ============================================= =====================
top    M9      1.6 um, VDD and VSS 2.0 um apart, 21.6 um     block supply pins
               pitch, vertical
top    M8      as M9, horizontal                             mesh
top    M7      0.544 um, 10.8 um pitch                       onto the walkers' M6
top    M5, M6  0.12 and 0.288 um, 5.4 um pitch               spine and foot rows
top    M1, M2  follow pins                                   spine and foot rows
walker M6      0.288 um, 5.4 um pitch                        walker supply pins
walker M5      0.12 um, 5.4 um pitch                         walker grid
walker M1, M2  follow pins                                   walker rows
====== ======= ============================================= =====================

The mesh covers the arm and the foot and stops at the notch. The static
drop limit and its shares between the levels are given in the
specification (Power grid). Each level's share is measured from its own
supply pins, which means that the chip's drop to the M9 pins comes on top.

====== ======================================================= ========================
level  measured                                                run
====== ======================================================= ========================
walker passed in the walker's whole sign-off run; the figure   walker v20,
       is not recorded                                         ``runs/walker_route_2.rst``
top    0.90% on the worse rail (6.3 mV)                        run T,
                                                               ``runs/top_route_8.rst``
top    both rails passed; the figure is not recorded           run W,
                                                               ``runs/top_route_11.rst``
====== ======================================================= ========================

Sign-off's power figure is 13.86 mW for walker v20 and 241.3 mW for
the block of run W (``runs/signoff.csv``). At the top, sign-off counts
each walker copy with its own run's power.

Clock
-----

``clk`` enters on the south edge at x = 137.6 um, below the spine. The
block's own tree runs a trunk up the spine and branches to the eight
walker rows, so that every walker clock pin is the same distance from the
root, and the top's flip-flops hang off the same tree at a matching depth.
Its buffers, spacing and wire estimate are given in the specification
(Clocking), and the figures below are the measured ones. The block has one
clock domain. In ``shift`` mode the same pin carries the scan shift clock
at 100 MHz.

The limits on insertion and skew are given in the specification
(Clocking), and they are measured flat by the project's own script
(``check-flat``).

Run T is the first top whose detailed route ended with 0 violations
(``runs/top_route_8.rst``). We extracted it before its ECO and timed the
top on the walker views. The walker clock pins arrive at 375.1 to
392.4 ps at SS (late, func constraints with their derates), 17.3 ps
apart. The lower half of the block is the late one, rows 0 to 3 at 388.8
to 392.4 ps and rows 4 to 7 at 375.1 to 379.6 ps. The trunk's nets in the
lower half carry 15 to 60% more extracted capacitance than those in the
upper half, where fewer quad returns run down the spine beside them. The
latest walker pin and the walker's own tree of up to 208.8 ps add up to
about 601 ps at SS.

The final top is run W, run T's route carried through three ECO rounds
(``runs/top_route_11.rst``). Its flat check puts the latest flop at
602.1 ps at SS, ``u_intake/tri_ready``, which two useful-skew cells of the
first round clock 26.3 ps later than its tap, and the block-wide skew at
67.2 ps at SS. Its record gives no flat figures at FF, so the table gives
run U's, after the first round. The rows for runs R and T below are
earlier tops on walker v20, routed and extracted without an ECO. Runs T, W
and Y carry the trunk that the flow builds now (run Y is the committed
flow's rebuild, ``runs/top_route_12.rst``). Run R carries the trunk before
it, with repeaters every 300 um, balanced on an estimate of 3.2 ohm/um and
0.22 fF/um that its extraction did not bear out (``runs/top_clock_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - figure
     - value
     - basis
     - run
   * - walker insertion, skew (SS)
     - 232.5 ps, 23.0 ps (52.8 ps with derates)
     - routed walker, OpenRCX, with the func constraints' clock driver (about 29 ps)
     - walker v20, ``runs/walker_route_2.rst``
   * - walker's own tree in its SS view
     - 161.1 to 208.8 ps from its pin, with derates
     - walker's clock-tree view (``4_cts``)
     - walker v20, ``runs/top_clock_2.rst``
   * - walker clock pins, top registers (SS)
     - 382.4 to 385.1 ps, 550.7 to 581.7 ps
     - tree's estimate, placement parasitics
     - runs T and Y, ``runs/top_route_8.rst``, ``runs/top_route_12.rst``
   * - walker clock pins, top registers (FF)
     - 293.8 to 296.2 ps, 396.5 to 422.3 ps
     - tree's estimate, placement parasitics
     - runs T and Y, ``runs/top_route_8.rst``, ``runs/top_route_12.rst``
   * - walker clock pins (SS)
     - 375.1 to 392.4 ps
     - finished route before the ECO, OpenRCX, top on the walker views
     - run T, ``runs/top_route_8.rst``
   * - insertion, skew, flat (SS)
     - 602.1 ps, 67.2 ps
     - final top, OpenRCX
     - run W, ``runs/top_route_11.rst``
   * - insertion, skew, flat (FF)
     - 446.2 ps, 57.0 ps
     - ECO round 1, OpenRCX
     - run U, ``runs/top_route_9.rst``
   * - insertion, skew, flat (SS)
     - 661.7 ps, 81.5 ps
     - route without the ECO, OpenRCX
     - run R, ``runs/top_route_7.rst``
   * - insertion, skew, flat (FF)
     - 532.6 ps, 82.8 ps
     - route without the ECO, OpenRCX
     - run R, ``runs/top_route_7.rst``

Port timing
-----------

Every port is timed against ``clk`` in both modes, with the external delays,
loads, input driver, uncertainty and derates given in the specification
(Budgets). The delays count from the mean clock arrival at the block's
registers, not from the ``clk`` pin: the SDC takes the reference pin from
``at_mean_arrival clk`` (the sign-off command's ``/opt/signoff/sdc.tcl``),
which is ``-clock clk`` until a tree exists and the register nearest the
mean arrival after it. An integrator without that procedure who writes
``-clock clk`` alone must make each input delay longer and each output delay
shorter by the block's mean clock insertion to keep the same budgets.

The link budget assumes the setup unit beside the notch, and the quad
budget the shader cores across the die.

The slack measured at each port group of run Y's final top, with these
budgets, the walkers as the views that the top was built on and the
top's SPEF (``make -f flow/handoff.mk port-slack``), is below. Setup is
read at SS and hold at FF. Run Y misses setup inside the block (49.0 ps
at ``u_intake/tri_ready``), so these are figures of a top that is not
signed off, and each will be read again on the final top.

=================== ============ ============ ============ ============
port group          func setup   func hold    shift setup  shift hold
=================== ============ ============ ============ ============
``tri_valid``,      +194.0 ps    +21.9 ps     +7,594 ps    +21.9 ps
``tri_data``
``tri_ready``       +343.7 ps    +95.1 ps     +7,744 ps    +95.1 ps
``quad_ready[k]``   +21.0 to     +21.0 to     +7,571 to    +21.0 to
                    +32.4 ps     +31.4 ps     +7,582 ps    +31.4 ps
``quad_valid[k]``,  +229.4 to    +32.2 to     +7,779 to    +32.2 to
``quad_data``       +259.2 ps    +49.7 ps     +7,809 ps    +49.7 ps
``rst_n``           +26.8 ps     +33.9 ps     +7,427 ps    +33.9 ps
``idle``            +451.4 ps    +43.9 ps     +7,851 ps    +43.9 ps
``scan_in``                                   +7,524 ps    +23.5 ps
``scan_out``                                  +1,723 ps    +38.2 ps
=================== ============ ============ ============ ============

The walker's own budgets are given in the specification (Budgets). They
matter only to those who time a walker alone.

Reset
-----

``rst_n`` is active low and sampled at rising edges of ``clk``. The block
has no reset synchronizer, so the chip must deliver ``rst_n`` from a
register on ``clk``, within its budget in the specification (Budgets). The
edges at which ``tri_ready``, every ``quad_valid`` and ``idle`` fall and
rise again, what a reset drops, and how two resets close together count are
given in the interface note (Reset). ``scan_out`` is low while ``scan_en``
is low, in reset as at any other time (see Scan).

``idle`` is a register output. When it falls and when it rises again,
also after a triangle that gives no quad, is given in the interface note
(Idle).

Scan
----

The block has ten chains. Their ports are given in the interface note
(Top ports), and how they are built in the specification (Scan). Every
chain ends in a lockup latch that is open while ``clk`` is low, so the last
bit reaches ``scan_out`` half a cycle after the edge, and each
``scan_out`` port is an AND gate with ``scan_en``.

======== ================================ ====================
chains   through                          flops (runs M and T)
======== ================================ ====================
0 to 3   the west column, walkers 0 to 7  9,344 and 9,352
4 to 7   the east column, walkers 8 to 15 9,344 and 9,352
8, 9     the top's own flip-flops         5,711 and 5,712
======== ================================ ====================

The lengths come from run M's final netlists (``check-scan-top``, 28,058
cycles, no failure, ``runs/top_route_5.rst``). Run T, a top of v20,
shifted all ten chains at the same lengths in 28,058 cycles without a
failure (``runs/top_route_8.rst``). A walker of v20 holds chains of 1,168
and 1,169 flops (``check-scan-walker``), as v19 did, so the column chains
keep their lengths.

Shift runs at 100 MHz with ``scan_en`` high. The shift SDC holds the
flip-flops' SE pins at 1 and leaves ``scan_en`` itself to the clock gates,
where it is timed as a clock gating check. A walker's ``scan_en`` pin is
left free as well. Its checks in the view are those of the walker's own
clock gate, found with the walker's flip-flops held in the same way, so the
view and a flat walker time the same path. The func SDC holds ``scan_en``
at 0. A change of ``scan_en`` at the flip-flops is therefore timed by
neither mode. The layout is repaired for a ``scan_en`` that changes within
400 ps after an edge and is used ten 1.0 ns cycles later, one shift cycle,
so the chip must launch ``scan_en`` from a register on ``clk`` and change
it at least one 10 ns cycle before the first edge that depends on it.

Fill rate
---------

Each walker takes one 2x2 stamp a clock, so the block peaks at 64 pixels a
clock, 64 Gpixel/s at 1.0 GHz. The fill workload is that of the
specification (Throughput and latency), which allows either diagonal. The
top bench (``test=fill``) scatters its sixteen squares over the screen and
cuts each from the top-right to the bottom-left corner. It measures 60.85
pixels per clock against the goal of 60 (``bench_pixels_per_clock``,
``runs/signoff.csv``). The reference model (``make model``,
``runs/model.rst``) puts the squares on a 4 x 4 grid and gives 60.85 on the
same cut and 62.46 on the cut from the top-left to the bottom-right corner.
The walker bench measures 9 cycles from a walker's south pins to its quad
port (``bench_latency_cycles`` of walker v20's sign-off run,
``runs/signoff.csv``), against the limit in the interface note (Latency).

On-chip variation
-----------------

The block is signed off with the derates of the specification (Budgets),
and the walker's views carry them as the specification gives (Timing
views). The views hold the walker's internal paths as fixed arcs, written
for each corner in a session of its own with propagated clocks, zero clock
source latency and no input drivers, and then timed again as below.

- Clock-to-output arcs, late and early, are timed again after the writer,
  with the derates unset, at every load of the table's own axis. The
  tables already hold the net inside the walker, so the output pin has no
  capacitance of its own.
- The setup and hold check arcs at the walker's inputs are timed again
  after the writer under the walker constraints' 5% derates, from the pin
  to each register, the worst over the registers for each edge and
  transition. As written, the nominal checks were optimistic by 5% of the
  data delay plus the clock latency inside the walker. On the routed
  walker v20 the derates add 12.3 to 33.9 ps to the setup checks and 12.5
  to 17.3 ps to the hold checks at SS, and 7.8 to 19.3 ps and 8.0 to
  10.3 ps at FF (``runs/walker_views.rst``).
- Each setup and hold check is a table over the transition at the pin
  (5, 25, 50 and 100 ps), timed again at each of them, since the writer
  takes an ideal edge. At the 30 ps that a ``BUFx4_ASAP7_75t_R``
  delivers, setup into the walker reads 3.9 to 10.2 ps less slack at SS
  than with the scalar checks, and hold 3.6 to 9.3 ps more. The
  ``scan_en`` checks are timed with the walker's flip-flops' SE pins held
  at 1, so they are the clock gate's alone (``runs/walker_views_2.rst``).

An integrator who times the block hierarchically reads the top's netlist
and SPEF with the walker views and applies the chip's own derates with
``set_timing_derate -cell_delay`` and ``-net_delay``, whose effect on the
views the specification gives (Timing views). With other derates, setup
and hold into the walkers must be taken from flat timing: the top's
netlist and SPEF with each walker's netlist and SPEF read under its
instance path (``read_spef -path``), as ``scripts/flat_timing.tcl`` does.

On the routed walker v20 of the current rebuild the views agree with its
extracted netlist within 7.7 ps at SS, 3.8 ps at TT and 1.6 ps at FF on
3,176 port paths, early and late, with both sides timed under the derates
of the top's func constraints and ``scan_en`` timed with the flip-flops
held (``walker-views-check``, ``runs/walker_views_2.rst``), against the
10 ps of the specification. On run R, the first top on these views,
views and flat timing agreed within 6.6 ps on paths into the walkers in
every mode. The top's own worst setup at FF read 24.8 ps worse on the
views than flat, on ``quad_ready[5]`` into a register of port 5, which has
not been traced (``runs/top_route_7.rst``).

What was checked
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 28 8

   * - item
     - figure
     - run
     - state
   * - walker, whole sign-off run
     - SIGNOFF PASS, 28 checks with the record (16 of 16); setup +6.92 ps, hold +4.8 ps, 13.86 mW
     - walker v20, ``runs/walker_route_2.rst``, ``runs/top_route_8.rst``
     - met
   * - walker views against extraction
     - 7.7, 3.8 and 1.6 ps at SS, TT and FF, under the derates (limit 10)
     - walker v20, ``runs/walker_views_2.rst``
     - met
   * - walker clock insertion, skew (SS)
     - 232.5 ps, 23.0 ps (limits 350, 80)
     - walker v20, ``runs/walker_route_2.rst``
     - met
   * - walker utilization
     - 57.77% (goal 58%)
     - walker v20, ``check-util``
     - met
   * - block, sign-off run without drc
     - slack, lvs, ir, equiv, rtl pass; electrical (3 slew pins), parasitics open
     - run W, ``runs/top_route_11.rst``
     - open
   * - block setup (SS), hold (FF)
     - +1.4 ps, +10.2 ps, both modes
     - run W, final top
     - met
   * - block static drop
     - both rails pass (share 2.0%); 0.90% worst rail, 6.3 mV on run T
     - run W; run T, ``runs/top_route_8.rst``
     - met
   * - block DRC, LVS
     - DRC passes (0 markers beyond the stock rules, 753 of 3,762 windows); LVS (metal and vias traced to every pin) passes
     - run W
     - met
   * - insertion, skew, flat (SS)
     - 602.1 ps, 67.2 ps (limits 595, 100)
     - run W, ``check-flat``
     - insertion missed
   * - scan shift, every chain
     - 10 chains intact, 28,058 cycles
     - run T, ``check-scan-top``
     - met
   * - control outputs known after reset
     - every one, at both levels
     - ``runs/checks.rst``
     - met
   * - SLVT share
     - walker 20.0%, top 21.7% (limit 32%)
     - walker v20, run W, ``check-vt``
     - met
   * - channels
     - 2.16 um widest (limit 10)
     - run W, ``check-channels``
     - met
   * - fill throughput
     - 60.85 pixels per clock, squares cut from top-right to bottom-left (goal 60)
     - top bench ``test=fill``
     - met
   * - walker latency
     - 9 cycles (limit 10)
     - walker bench, walker v20's sign-off run, ``runs/signoff.csv``
     - met

Not checked yet:

- Flat timing of run W on port paths. With the walkers as netlists the
  port delays count from a reference register chosen over all flops, the
  walkers' among them (18.4 ps later at SS on run V than the one that the
  views and sign-off choose), so flat and views differ by up to 23.2 ps
  there on run W (``runs/top_route_11.rst``) and 20.5 ps on run V
  (``runs/views_flat_V.rst``); register-to-register paths agree. The
  constraints now take the flat reference among the top's own flops. On
  the clock tree database of the current rebuild it lies within 0.5 ps of
  the views' reference at SS (``runs/walker_views_2.rst``), but flat
  timing has not been run on a routed top with it.
- Scan shift and reset were checked on run T, not on run W's netlist.
  SLVT share (21.7%), channels (2.16 um) and the abutted joins pass on
  run W.
- The top's part of the hand-off as a whole. ``top_abstract.tcl`` now keeps
  each supply's pin shapes on the M9 mesh alone (the grid had given them
  316 shapes on M1 and on M2, 32 on M6 and 50 on M8 besides the 18 on M9,
  where rails and straps meet the die's edge). ``make handoff`` on run
  W's final database writes the L and passes its own check (15 layers
  blocked over the arm and foot, the notch free); the files themselves
  have not been read into a chip floorplan.
- The pin offsets on a placed top of the current walker (the table above
  comes from the pin script's rules).
- The chip's connection to the M9 supply pins, and the drop from the
  chip's grid to them.
- The slew at the walker's ``clk`` pin on the views. The check arcs
  follow the slew at their own pin, but neither they nor the
  clock-to-output arcs follow the slew at ``clk``. With a
  ``BUFx4_ASAP7_75t_R`` on ``clk`` (57 ps at SS) the views read up to
  7.7 ps apart from the netlist at SS, and within 1.9 ps with an ideal
  edge on ``clk`` (``runs/walker_views_2.rst``). The slew that the top's
  tree delivers at the walker pins has not been measured.
