# signoff builds its benches with make of its own, and ORFS's rules are not safe to run in parallel, so neither
# inherits this make's job server.
SIGNOFF ?= env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff
PYTHON ?= python3
SIGNOFF_CORES ?= 4

.PHONY: ci ci-walker-bench ci-top-bench ci-top-coverage ci-model ci-walker-flow ci-top-synth ci-binning binning-proof \
  binning-proof-fails lock model signoff clean

# CI
# The function checks and the flows are independent, so CI runs them side by side (make -j4 ci).
ci: lock ci-walker-bench ci-top-bench ci-top-coverage ci-model ci-walker-flow ci-top-synth ci-binning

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

# BINNING PROOF
# Dispatch finds the clipped box's tile hits from the record's box and the scissor before the clip. A SAT proof holds
# them to the hits of the box clipped pixel by pixel, for every box and scissor, and must reject a reference that
# clips one edge the wrong way.
BINNING_PROOF = yosys -q -p "read_slang rtl/rast_pkg.sv rtl/rast_dispatch.sv $(1) --top binning_proof; \
  hierarchy -top binning_proof; proc; flatten; \
  sat -seq 1 -verify -prove u_dispatch.column_hit u_ref.column_hit -prove u_dispatch.row_hit u_ref.row_hit"

ci-binning: binning-proof binning-proof-fails

binning-proof:
	$(call BINNING_PROOF,tests/cases/binning_ref.sv)

binning-proof-fails:
	mkdir -p build
	! $(call BINNING_PROOF,tests/cases/binning_ref_bad_clip.sv) > build/binning_proof_bad.log 2>&1
	grep "proof did fail" build/binning_proof_bad.log

model:
	$(PYTHON) model/rast_model.py fill
	$(PYTHON) model/rast_model.py latency

# SIGN-OFF
# Every level from the sources to GDS, then sign-off and the project's own checks. Each check runs even when one
# before it fails (make -k signoff), and make still ends non-zero on any failure.
SIGNOFF_JOBS ?= 8

# Thread counts of the top's route and first ECO round (flow/stages.toml gives the reason).
TOP_ROUTE_JOBS ?= 14
TOP_ECO_ROUND1_JOBS ?= 14

# Each stage is skipped when its stamp in build/stamps holds the key of its present inputs and its outputs exist
# (flow/stages.toml), so a kept build folder resumes where its inputs changed.
STAGES = $(PYTHON) -B flow/stages.py --set SIGNOFF_JOBS=$(SIGNOFF_JOBS) --set TOP_ROUTE_JOBS=$(TOP_ROUTE_JOBS) \
  --set TOP_ECO_ROUND1_JOBS=$(TOP_ECO_ROUND1_JOBS)
WALKER_STAGES = walker-synth walker-floorplan walker-place walker-cts walker-grt walker-route walker-eco walker-final \
  walker-views
TOP_STAGES = top-synth top-floorplan top-place top-cts top-grt top-route top-eco-round1 top-eco-incremental \
  top-eco-sizing top-gds

.PHONY: gds-walker gds-top signoff-walker signoff-top signoff-checks handoff stages adopt-stamps stages-forged-fails

gds-walker:
	$(STAGES) run $(WALKER_STAGES)

gds-top: gds-walker
	$(STAGES) run $(TOP_STAGES)

signoff-walker: gds-walker
	$(STAGES) run signoff-walker

signoff-top: gds-top
	$(STAGES) run signoff-top

signoff-checks: gds-top
	$(STAGES) run walker-checks top-checks checks

signoff: signoff-walker signoff-top signoff-checks handoff

# STAMPS
# Where the next make signoff would start, stage by stage.
stages:
	$(STAGES) status

# Stamps for a build folder that the flow made without them, from the outputs that it holds. It is only valid when
# the folder was built from exactly the inputs of this checkout, and it writes nothing when any output is missing.
adopt-stamps:
	$(STAGES) adopt $(WALKER_STAGES) $(TOP_STAGES)

# A stamp whose key has been altered must not keep its stage. walker-synth must be current on the real stamps and be
# named to run on a copy whose key is zeroed.
stages-forged-fails:
	$(STAGES) --current status walker-synth
	rm -rf build/stamps_forged
	cp -r build/stamps build/stamps_forged
	sed -i 's/"key": "[0-9a-f]*"/"key": "0000000000000000000000000000000000000000000000000000000000000000"/' \
	  build/stamps_forged/walker-synth
	! $(STAGES) --stamps build/stamps_forged --current status walker-synth > build/stamps_forged/status.log
	grep "stage walker-synth: will run: its stamp's key does not match the inputs it lists" build/stamps_forged/status.log

# HAND-OFF
# Views, netlists, parasitics and constraints of both levels in build/handoff (HANDOFF_DIR), with their MANIFEST.
# Under make signoff it waits for both layouts; alone it takes what the flow folders hold.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
handoff: gds-top gds-walker
endif
handoff:
	$(MAKE) -j1 -f flow/handoff.mk handoff

clean:
	rm -rf build/flow build/signoff build/handoff build/stamps build/stamps_forged
