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
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-gds top-report top-image top-image-route \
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

# Hold and setup repair on the routed top (top_eco.tcl). The result replaces 5_route.odb, so the final stage runs
# from it, and 5_3_fillcell.odb keeps the top as routed.
top-eco:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_4_eco.sdc $(TOP_RESULTS)/5_route.sdc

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
