Views against flat timing on run V
==================================

Flat timing of run V (``runs/top_route_10.rst``, out ``build/checks/flat_V``)
fails five of its sixteen comparisons of the top on the walker views
against the top with every walker's netlist and extraction. We traced each
one path by path with ``report_checks -format full_clock_expanded`` in the
check's own sessions, on run V's netlist and SPEF. Nothing below has
landed in the flow: the fix was tried on copies of the constraints and of
``walker_abstract.tcl`` outside the repository.

Causes
------

- Port reference. Both top SDCs count port delays from ``at_mean_arrival
  clk``. With netlists the mean takes in the walkers' 74,752 flops, and
  with views (as in the flow and in sign-off) only the top's 11,439. The
  two scopes therefore choose different reference registers, 18.4 ps
  apart at SS and 19.9 ps at FF, and every path from or to a top port
  moves by that much. This causes four failures. The data paths and the
  view's clock-to-output arcs agree within 3.2 ps on them.
- ``scan_en`` in shift. ``huacho_rast_shift.sdc`` holds each walker's
  ``scan_en`` pin at 1, so the views scope never times it, while the flat
  scope times it at ``walker[15].u_walker/u_gate.gate/SE`` as a clock
  gating check (+213.5 ps). Timed, the view's arc is wrong in two ways:
  it is set by the flops' SE pins, which no mode times (27.8 ps on the
  falling edge), and its checks are scalars, so they miss the 45 ps slew
  at which the top's repeaters deliver ``scan_en`` (about 10 ps).

CRPR, the derates on the walker's internal clock path and its latency
account for at most 3 ps on these paths.

Trial fix
---------

- Both top SDCs: with the walkers read as netlists, the reference
  register is chosen again among the top's own registers. The branch does
  not run on views, so the flow and sign-off are unchanged. The trial
  calls two procedures internal to the sign-off SDC helper, which the
  version to land must avoid.
- ``huacho_rast_shift.sdc``: the walkers' ``scan_en`` pins are left free.
- ``walker_abstract.tcl``: the ``scan_en`` checks are found with the flops'
  SE pins held at 1, and every setup and hold check becomes a table over
  the pin's transition (5, 25, 50 and 100 ps).

With the SS and FF views written again and the flat sessions rerun one at
a time:

==================================== ============ ===========
comparison                           run V        trial fix
==================================== ============ ===========
func slow into_walkers_setup         +20.5 ps     -1.4 ps
func fast top_setup                  +20.0 ps     +0.3 ps
shift slow top_setup                 -15.2 ps     +2.9 ps
shift slow into_walkers_setup        +213.5 ps    -0.9 ps
shift fast top_setup                 -17.6 ps     +2.1 ps
==================================== ============ ===========

Every other comparison stays within 2.9 ps. Each part was taken out once
on the ``scan_en`` case and the comparison failed again (-16.3 ps with
the constraints alone, +11.5 ps with the SE hold but scalar checks).

Open
----

- ``walker-views-check`` fails on the trial views for ``scan_en`` alone
  (3 rows at SS, 4 at FF), because its netlist side still times the
  flops' SE pins; it needs the same case analysis before the views can
  change. Every other row stays within 7.7 ps.
- With the new view, the top's repair constraints see only the walker's
  clock gate behind ``scan_en``, as sign-off does.
- Not run on the trial: the whole ``flat_timing.py`` driver (its pairing
  was done by hand in the same way), the TT view, and sign-off.
