Design review
=============

The plan was reviewed against the requirements by readers who had no part
in it, each working concrete cases through it. A second reading later
added three cases. Every case below was checked against the plan, and the
plan or the specification was changed where it held. The last column names
the bench run, model check or flow run that shows the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The broadcast register sat behind the walker's clock gate, which is shut after reset. Row 0 never takes the first triangle, credits run out after two triangles and ``tri_ready`` stays low.
     - serious
     - The broadcast register and the queue's write path run on the free clock, and the gate also opens while the broadcast register holds a triangle for the walker.
     - top bench ``test=idle``: first triangle after reset and after a long idle gap aimed only at a row 7 walker
   * - R2
     - A reset reached the walkers D cycles after the top. After a one-cycle pulse a walker's credits could reach three and overwrite its queue, and quads emitted before its reset left afterwards.
     - serious
     - Every top register that holds triangles, credits or quads is cleared from the walkers' reset depth. ``tri_ready``, ``quad_valid`` and ``idle`` are low from the first registered copy until two cycles after the block is cleared.
     - top bench ``test=reset``: pulses of one and several cycles in mid-traffic, then a transfer offered in the first cycle after reset
   * - R3
     - Walker (0, 0) in the lower-right half of a full- screen pass first meets a tile row that misses the triangle. At one tile a clock its first quad came 60 to 265 cycles after its south pins.
     - serious
     - A whole own-tile row is rejected in one clock, and latency is read as the pipeline depth for a triangle whose first tile is accepted and whose entry stamp is covered.
     - walker bench ``test=latency``: pipeline case and the half-screen case with its cycle count; model ``latency``
   * - R4
     - Edge values wrapped at 46 bits one tile outside the box, so pixels at x = 8176 to 8180 of a triangle with A = 2^21 - 1 were lost.
     - serious
     - Edge values are 47 bits from setup on.
     - model ``check`` (R4 triangle with 46- and 47-bit arithmetic); top bench ``test=extremes``
   * - R5
     - With twelve walkers, ids 8 x column + row left two interleave positions without an owner.
     - serious (12 only)
     - Id is (WALKERS/2) x column + row, with a 48- pixel period in y. Only sixteen walkers are built.
     - model ``check``: ownership of every pixel for 16 and 12 walkers
   * - R6
     - Scissor and sample count were read after intake, so a triangle waiting for credits took a later configuration.
     - serious
     - Intake copies both into each triangle's record.
     - top bench ``test=config``
   * - R7
     - 1,216 return wires did not fit a 30 um spine.
     - serious
     - The spine width comes from a track count at 75% of M5 and M7.
     - top global route and congestion map (runs/top_place.rst)
   * - R8
     - The top's registers alone are about half of its 16,000-cell estimate.
     - minor
     - The top is recounted at the first synthesis.
     - first synthesis of ``huacho_rast`` (runs/)
   * - R9
     - A full skid buffer that stopped only the engine lost a quad from the sample stages.
     - minor
     - The engine and both sample stages stop together, or the buffer holds every quad in flight.
     - top bench ``test=backpressure``
   * - R10
     - "Holds a tile" read as "contains a whole tile" dropped a box of (3,3) to (12,12).
     - minor
     - Dispatch marks a walker when the box overlaps one of its tiles.
     - top bench ``test=edges``: small boxes inside one tile and across tile corners

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The walker's clock gate stays shut during reset, so a stack-valid bit that powers up set behind it is never cleared and the first triangle resumes from a stale position.
     - serious
     - The gate also opens while the walker's reset is asserted, and its test enable is ``scan_en``.
     - walker bench ``test=reset``; gate-level runs from four starts (signoff gatesim), passed on the synthesized and the routed walker
   * - S2
     - ``idle`` was undefined. Formed from the walkers' idle pins and the top's empty flags, it rises while a triangle for a row 7 walker is still in the broadcast chain.
     - serious
     - ``idle`` is high only when no accepted triangle and no undelivered quad is anywhere, including credits that have not come home.
     - top bench ``test=idle``: idle stays low until the row 7 walker's quads have left
   * - S3
     - The rule to choose twelve walkers picks them at about 29,600 cells a walker, far below the ceiling, and twelve walkers cannot reach the locked fill goal of 60 pixels per clock.
     - serious
     - The design stays at sixteen walkers while both levels fit their cell ceilings.
     - first synthesis (runs/); the fill bench ``test=fill`` measures pixels per clock
