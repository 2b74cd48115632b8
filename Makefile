# signoff builds its benches with make of its own, and ORFS's rules are not safe to run in parallel, so neither
# inherits this make's job server.
SIGNOFF ?= env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff
PYTHON ?= python3
SIGNOFF_CORES ?= 4

.PHONY: ci ci-walker-bench ci-top-bench ci-top-coverage ci-model ci-walker-flow ci-top-synth lock model signoff clean

# CI
# The function checks and the flows are independent, so CI runs them side by side (make -j4 ci).
ci: lock ci-walker-bench ci-top-bench ci-top-coverage ci-model ci-walker-flow ci-top-synth

lock:
	$(SIGNOFF) lock

ci-walker-bench:
	$(SIGNOFF) run signoff/rast_walker.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES)

ci-top-bench:
	$(SIGNOFF) run signoff/huacho_rast.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES)

# The top's coverage takes as long as its mutants, so it runs beside them in a folder of its own.
ci-top-coverage:
	$(SIGNOFF) run signoff/huacho_rast.toml --only coverage -j $(SIGNOFF_CORES) --out build/signoff/huacho_rast_coverage

ci-model:
	$(PYTHON) model/rast_model.py check

# Walker through global placement, its flow gate and floorplan check, then its constraints and taps.
ci-walker-flow:
	$(MAKE) -j1 -f flow/flow.mk ci-walker WALKER_CORES=4
	$(SIGNOFF) run signoff/rast_walker.toml --early $(CURDIR)/build/flow/rast_walker_ci/results/asap7/rast_walker/base/3_3_place_gp.odb -j 2

# The top's synthesis needs a walker timing view; CI writes it from its own placed walker, without the re-timed
# clock-to-output tables, which matter only to the top's layout and take most of each view's session.
ci-top-synth: ci-walker-flow
	WALKER_VIEW_RETIME=0 $(MAKE) -j1 -f flow/flow.mk walker-abstract WALKER_WORK=$(CURDIR)/build/flow/rast_walker_ci WALKER_VIEW_STAGE=3_3_place_gp WALKER_CORES=4
	$(MAKE) -j1 -f flow/top.mk top-synth TOP_WORK=$(CURDIR)/build/flow/huacho_rast_ci WALKER_VIEWS=$(CURDIR)/build/flow/rast_walker_ci/views TOP_CORES=4
	$(SIGNOFF) run signoff/huacho_rast.toml --early $(CURDIR)/build/flow/huacho_rast_ci/results/asap7/huacho_rast/base/1_2_yosys.v -j 2

model:
	$(PYTHON) model/rast_model.py fill
	$(PYTHON) model/rast_model.py latency

# SIGN-OFF
# Every level from the sources to GDS, then sign-off and the project's own checks. Each check runs even when one
# before it fails (make -k signoff), and make still ends non-zero on any failure.
SIGNOFF_JOBS ?= 8

.PHONY: gds-walker gds-top signoff-walker signoff-top signoff-checks handoff

gds-walker:
	$(MAKE) -j1 -f flow/flow.mk walker-place walker-cts walker-grt walker-route walker-eco walker-final walker-views \
	  WALKER_CORES=$(SIGNOFF_JOBS)

# The router's results repeat only at a fixed thread count, so each top stage runs at the count of the recorded run
# (runs/runs.rst): run T placed, built its tree and routed globally on 8 threads and routed on 14; the ECO's first
# round (run U) ran on 7 threads, rounds 2 and 3 (runs V and W) on 14. Round 4 (top-eco-slew, run X) is left out:
# its re-route took u_intake/tri_ready from +1.4 to -8.0 ps (runs/top_route_11.rst).
TOP_ROUTE_JOBS ?= 14
TOP_ECO_ROUND1_JOBS ?= 7
gds-top: gds-walker
	$(MAKE) -j1 -f flow/top.mk top-place top-cts top-grt TOP_CORES=$(SIGNOFF_JOBS)
	$(MAKE) -j1 -f flow/top.mk top-route TOP_CORES=$(TOP_ROUTE_JOBS)
	$(MAKE) -j1 -f flow/top.mk top-eco-round1 TOP_CORES=$(TOP_ECO_ROUND1_JOBS)
	$(MAKE) -j1 -f flow/top.mk top-eco-incremental top-eco-sizing TOP_CORES=$(TOP_ROUTE_JOBS)
	$(MAKE) -j1 -f flow/top.mk top-gds TOP_CORES=$(SIGNOFF_JOBS)

signoff-walker: gds-walker
	$(SIGNOFF) run signoff/rast_walker.toml -j $(SIGNOFF_JOBS)

signoff-top: gds-top
	$(SIGNOFF) run signoff/huacho_rast.toml -j $(SIGNOFF_JOBS)

signoff-checks: gds-top
	$(MAKE) -j1 -f flow/flow.mk walker-views-check walker-views-fails walker-views-early-fails walker-check-fails walker-wire-fails walker-gate-fails
	$(MAKE) -j1 -f flow/top.mk top-floorplan-check top-floorplan-check-fails
	$(MAKE) -j1 -f flow/checks.mk checks checks-fail

signoff: signoff-walker signoff-top signoff-checks handoff

# HAND-OFF
# Views, netlists, parasitics and constraints of both levels in build/handoff (HANDOFF_DIR), with their MANIFEST.
# Under make signoff it waits for both layouts; alone it takes what the flow folders hold.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
handoff: gds-top gds-walker
endif
handoff:
	$(MAKE) -j1 -f flow/handoff.mk handoff

clean:
	rm -rf build/flow build/signoff build/handoff
