TOP_CONFIG := $(CURDIR)/flow/huacho_rast/config.mk
TOP_WORK ?= $(CURDIR)/build/flow/huacho_rast
TOP_RESULTS = $(TOP_WORK)/results/asap7/huacho_rast/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/huacho_rast/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/huacho_rast/base
TOP_CORES ?= 4
TOP_SYNTH_NETLIST = $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACED_ODB = $(TOP_RESULTS)/3_place.odb

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS unless
# it comes from the command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_OVERRIDES = $(foreach var,WALKER_VIEWS TOP_RTL_FILES SDC_FILE,$(if $($(var)),$(var)='$($(var))'))

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' $(TOP_OVERRIDES)

# Reports, pictures and checks read what the last top-place left, so that
# a changed RTL file does not start the flow again underneath them.
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-eco-round1 top-eco-route top-eco-final top-eco-incremental top-eco-sizing top-eco-slew top-eco-slew-incremental top-eco-slew-check-fails top-gds top-report top-image top-image-route \
        top-floorplan-check top-floorplan-check-fails top-clean

top-synth:
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

# Later stages start from the database that the stage before left, and do
# not look back at its inputs, so that walker views written from the routed
# walker can replace the placed ones without placing the top again.
top-cts:
	$(TOP_ORFS) do-cts

top-grt:
	$(TOP_ORFS) do-5_1_grt

top-route:
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Two rounds of repair on the routed top. The first (top_eco.tcl) repairs on the extraction of the first route and
# routes its result again, whole, in the flow variant TOP_ECO_VARIANT, in sessions of its own: global route without
# the flow's repair, detailed route and fill, as top-route does. The second (top_eco_incremental.tcl) repairs on the
# extraction of that route, keeps every unchanged net's guide and routes the whole top again on the guides, in its
# own session. Each round ends with threshold-voltage swaps (top_eco_final.tcl), which touch no wire. The last result replaces 5_route.odb, so the final stage
# runs from it, and 5_3_fillcell.odb keeps the top as first routed, so that the stages can run again.
TOP_ECO_VARIANT ?= eco
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/huacho_rast/$(TOP_ECO_VARIANT)
TOP_ECO_REPORTS = $(TOP_WORK)/reports/asap7/huacho_rast/$(TOP_ECO_VARIANT)
top-eco:
	$(MAKE) -f $(CURDIR)/flow/top.mk top-eco-round1
	$(MAKE) -f $(CURDIR)/flow/top.mk top-eco-incremental

top-eco-round1:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(MAKE) -f $(CURDIR)/flow/top.mk top-eco-route top-eco-final

top-eco-route:
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_ECO_RESULTS)/4_cts.odb
	cp $(TOP_RESULTS)/5_4_eco.sdc $(TOP_ECO_RESULTS)/4_cts.sdc
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) SKIP_INCREMENTAL_REPAIR=1 \
	  do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_ECO_RESULTS)/5_route.odb $(TOP_RESULTS)/5_4_eco_routed.odb
	cp $(TOP_ECO_RESULTS)/5_route.sdc $(TOP_RESULTS)/5_4_eco_routed.sdc

top-eco-final:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_final.tcl RUN_LOG_NAME_STEM=5_5_eco_final \
	  TOP_ECO_FINAL_INPUT=5_4_eco_routed TOP_ECO_FINAL_OUTPUT=5_5_eco_final TOP_ECO_FINAL_SLEW_PASSES=0
	cp $(TOP_RESULTS)/5_5_eco_final.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_5_eco_final.sdc $(TOP_RESULTS)/5_route.sdc

top-eco-incremental:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_incremental.tcl RUN_LOG_NAME_STEM=5_6_eco_incremental \
	  TOP_ECO_INCREMENTAL_INPUT=5_5_eco_final TOP_ECO_INCREMENTAL_OUTPUT=5_6_eco_incremental \
	  TOP_ECO_INCREMENTAL_DRC_REPORT=$(TOP_ECO_REPORTS)/5_route_drc.rpt TOP_ECO_INCREMENTAL_BUFFERING=1 \
	  TOP_ECO_INCREMENTAL_SLEW=buffer
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_final.tcl RUN_LOG_NAME_STEM=5_7_eco_final \
	  TOP_ECO_FINAL_INPUT=5_6_eco_incremental TOP_ECO_FINAL_OUTPUT=5_7_eco_final
	cp $(TOP_RESULTS)/5_7_eco_final.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_7_eco_final.sdc $(TOP_RESULTS)/5_route.sdc

# Round 3 sizes cells on round 2's extraction without adding any, and routes the whole top again on the guides.
top-eco-sizing:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_incremental.tcl RUN_LOG_NAME_STEM=5_8_eco_sizing \
	  TOP_ECO_INCREMENTAL_INPUT=5_7_eco_final TOP_ECO_INCREMENTAL_OUTPUT=5_8_eco_sizing \
	  TOP_ECO_INCREMENTAL_DRC_REPORT=$(TOP_REPORTS)/5_6_eco_incremental_drc.rpt TOP_ECO_INCREMENTAL_BUFFERING=0 \
	  TOP_ECO_INCREMENTAL_SLEW=buffer TOP_ECO_RECONSTRAIN=1
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_final.tcl RUN_LOG_NAME_STEM=5_9_eco_final \
	  TOP_ECO_FINAL_INPUT=5_8_eco_sizing TOP_ECO_FINAL_OUTPUT=5_9_eco_final TOP_ECO_RECONSTRAIN=1
	cp $(TOP_RESULTS)/5_9_eco_final.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_9_eco_final.sdc $(TOP_RESULTS)/5_route.sdc

# Round 4 sizes the drivers of the pins still over the slew limit, and setup as round 3 does. The build leaves it
# out, since its re-route gave up more setup than the slew it cured (run X).
top-eco-slew:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_incremental.tcl RUN_LOG_NAME_STEM=5_10_eco_slew \
	  TOP_ECO_INCREMENTAL_INPUT=5_9_eco_final TOP_ECO_INCREMENTAL_OUTPUT=5_10_eco_slew \
	  TOP_ECO_INCREMENTAL_DRC_REPORT=$(TOP_REPORTS)/5_8_eco_sizing_drc.rpt TOP_ECO_INCREMENTAL_BUFFERING=0 \
	  TOP_ECO_INCREMENTAL_SLEW=size TOP_ECO_RECONSTRAIN=1
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_final.tcl RUN_LOG_NAME_STEM=5_11_eco_final \
	  TOP_ECO_FINAL_INPUT=5_10_eco_slew TOP_ECO_FINAL_OUTPUT=5_11_eco_final TOP_ECO_RECONSTRAIN=1
	cp $(TOP_RESULTS)/5_11_eco_final.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_11_eco_final.sdc $(TOP_RESULTS)/5_route.sdc

# The slew ECO on the final top resizes the drivers of the pins over the limit and routes only their nets again,
# leaving every other wire as it is (top_eco_slew.tcl). check_eco_changes.tcl then compares every wire and cell with
# the database as read, and top_eco_slew_report.tcl times the result on its own extraction. The result stays beside
# 5_route.odb until it has been signed off, so gds-top does not take it.
TOP_ECO_SLEW_INPUT ?= 5_9_eco_final
top-eco-slew-incremental:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_slew.tcl RUN_LOG_NAME_STEM=5_12_eco_slew \
	  TOP_ECO_SLEW_INPUT=$(TOP_ECO_SLEW_INPUT) TOP_ECO_SLEW_OUTPUT=5_12_eco_slew
	ECO_CHECK_BEFORE=$(TOP_RESULTS)/$(TOP_ECO_SLEW_INPUT).odb ECO_CHECK_AFTER=$(TOP_RESULTS)/5_12_eco_slew.odb \
	ECO_CHECK_CHANGES=$(TOP_RESULTS)/5_12_eco_slew_changes.txt \
	openroad -no_init -exit $(CURDIR)/scripts/check_eco_changes.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_slew_report.tcl RUN_LOG_NAME_STEM=5_12_eco_slew_report \
	  TOP_ECO_SLEW_OUTPUT=5_12_eco_slew

# The change check must reject a result in which one more net was routed again and one more cell moved.
top-eco-slew-check-fails:
	ECO_CHECK_AFTER=$(TOP_RESULTS)/5_12_eco_slew.odb ECO_CHECK_CHANGES=$(TOP_RESULTS)/5_12_eco_slew_changes.txt \
	ECO_BAD_ODB=$(TOP_WORK)/eco_slew_extra.odb \
	openroad -no_init -exit $(CURDIR)/tests/cases/eco_slew_extra_change.tcl
	! ECO_CHECK_BEFORE=$(TOP_RESULTS)/$(TOP_ECO_SLEW_INPUT).odb ECO_CHECK_AFTER=$(TOP_WORK)/eco_slew_extra.odb \
	ECO_CHECK_CHANGES=$(TOP_RESULTS)/5_12_eco_slew_changes.txt \
	openroad -no_init -exit $(CURDIR)/scripts/check_eco_changes.tcl

top-gds:
	$(TOP_ORFS) do-finish do-gds

$(TOP_SYNTH_NETLIST):
	$(TOP_ORFS) synth

top-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_place_report.tcl \
	  RUN_LOG_NAME_STEM=top_report_$(or $(TOP_STAGE),3_place) TOP_STAGE=$(or $(TOP_STAGE),3_place)

TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(or $(WALKER_VIEWS),$(CURDIR)/build/flow/rast_walker/views)/rast_walker.lef
TOP_IMAGE = klayout -zz -r $(CURDIR)/flow/scripts/top_image.py \
	-rd layout_def=$(TOP_RESULTS)/3_place.def -rd lefs="$(TOP_LEFS)"

top-image:
	echo "read_db $(TOP_PLACED_ODB); write_def $(TOP_RESULTS)/3_place.def" | openroad -no_init -exit
	$(TOP_IMAGE) -rd png=$(TOP_WORK)/top_place.png
	$(TOP_IMAGE) -rd congestion=$(TOP_REPORTS)/top_place_congestion.rpt -rd png=$(TOP_WORK)/top_congestion.png

# The README's picture of the routed top is the final report's view, scaled down with ImageMagick.
top-image-route:
	convert $(TOP_REPORTS)/final_all.webp.png -resize 280x -colors 64 -strip $(CURDIR)/doc/huacho_rast_route.png

top-floorplan-check:
	TOP_CHECK_ODB=$(TOP_PLACED_ODB) TOP_CHECK_CONFIG=$(TOP_CONFIG) \
	TOP_CHECK_LIMITS=$(CURDIR)/signoff/huacho_rast.limits.toml \
	openroad -no_init -exit $(CURDIR)/scripts/check_top_floorplan.tcl

# The check must reject a top whose east column has a walker turned away
# from the spine.
top-floorplan-check-fails:
	TOP_CHECK_ODB=$(TOP_PLACED_ODB) TOP_BAD_ODB=$(TOP_WORK)/walker_flipped.odb \
	openroad -no_init -exit $(CURDIR)/tests/cases/top_walker_flipped.tcl
	! TOP_CHECK_ODB=$(TOP_WORK)/walker_flipped.odb TOP_CHECK_CONFIG=$(TOP_CONFIG) \
	TOP_CHECK_LIMITS=$(CURDIR)/signoff/huacho_rast.limits.toml \
	openroad -no_init -exit $(CURDIR)/scripts/check_top_floorplan.tcl

top-clean:
	rm -rf $(TOP_WORK)
