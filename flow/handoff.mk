HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_DIR  ?= $(HANDOFF_ROOT)/build/handoff
WALKER_WORK  ?= $(HANDOFF_ROOT)/build/flow/rast_walker
TOP_WORK     ?= $(HANDOFF_ROOT)/build/flow/huacho_rast

WALKER_FINAL = $(WALKER_WORK)/results/asap7/rast_walker/base
WALKER_VIEWS = $(WALKER_WORK)/views
TOP_FINAL    = $(TOP_WORK)/results/asap7/huacho_rast/base
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

# FILES
# Each entry is the name in the hand-off and the file it is copied from. The walker's views are the ones that the
# top's sign-off reads as its macro (signoff/huacho_rast.toml). The platform has one OpenRCX rule set, so each level
# has one SPEF, which serves every corner.
HANDOFF_WALKER = \
  rast_walker.gds:$(WALKER_FINAL)/6_final.gds \
  rast_walker.lef:$(WALKER_VIEWS)/rast_walker.lef \
  rast_walker.v:$(WALKER_FINAL)/6_final.v \
  rast_walker_ss.lib:$(WALKER_VIEWS)/rast_walker_ss.lib \
  rast_walker_tt.lib:$(WALKER_VIEWS)/rast_walker_tt.lib \
  rast_walker_ff.lib:$(WALKER_VIEWS)/rast_walker_ff.lib \
  rast_walker.spef:$(WALKER_FINAL)/6_final.spef \
  rast_walker_func.sdc:$(HANDOFF_ROOT)/constraints/rast_walker_func.sdc \
  rast_walker_shift.sdc:$(HANDOFF_ROOT)/constraints/rast_walker_shift.sdc

HANDOFF_TOP = \
  huacho_rast.gds:$(TOP_FINAL)/6_final.gds \
  huacho_rast.v:$(TOP_FINAL)/6_final.v \
  huacho_rast.spef:$(TOP_FINAL)/6_final.spef \
  huacho_rast_func.sdc:$(HANDOFF_ROOT)/constraints/huacho_rast_func.sdc \
  huacho_rast_shift.sdc:$(HANDOFF_ROOT)/constraints/huacho_rast_shift.sdc

handoff_sources = $(foreach entry,$(1),$(word 2,$(subst :, ,$(entry))))
handoff_derived = $(filter $(2)/% $(WALKER_VIEWS)/%,$(call handoff_sources,$(1)))

# Every input is looked at before anything is copied, and each missing or empty one is named. A file made from the
# final database must not be older than it, so that views or a GDS of an earlier stage are never handed on.
define handoff_check
failed=0; \
for file in $(1); do \
  if [ ! -s "$$file" ]; then echo "handoff: missing $$file" >&2; failed=1; fi; \
done; \
if [ $$failed = 0 ]; then \
  for file in $(2); do \
    if [ "$$file" -ot "$(3)" ]; then echo "handoff: $$file is older than $(3)" >&2; failed=1; fi; \
  done; \
fi; \
if [ $$failed = 1 ]; then echo "handoff: $(4) not written" >&2; exit 1; fi
endef

# A part that is written again makes the old MANIFEST wrong, so it goes first.
define handoff_copy
rm -f $(HANDOFF_DIR)/MANIFEST && rm -rf $(1) && mkdir -p $(1) && \
for entry in $(2); do cp "$${entry#*:}" "$(1)/$${entry%%:*}" || exit 1; done && \
echo "handoff: $(words $(2)) files copied to $(1)"
endef

define handoff_manifest
commit=$$(git -C $(HANDOFF_ROOT) rev-parse HEAD) || { echo "handoff: no commit to name in $(HANDOFF_ROOT)" >&2; exit 1; }; \
cd $(HANDOFF_DIR) && parts=$$(ls -d rast_walker huacho_rast 2>/dev/null); \
if [ -z "$$parts" ]; then echo "handoff: nothing in $(HANDOFF_DIR) to list" >&2; exit 1; fi; \
{ \
  echo "commit $$commit"; \
  changed=$$(git -C $(HANDOFF_ROOT) status --porcelain --untracked-files=no | wc -l); \
  if [ $$changed = 0 ]; then echo "tree clean"; else echo "tree $$changed tracked files differ from the commit"; fi; \
  echo "walker $(WALKER_WORK)"; \
  echo "top $(TOP_WORK)"; \
  echo "written $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
  echo; \
  printf '%-36s %12s  %s\n' file bytes sha256; \
  find $$parts -type f | sort | while read file; do \
    printf '%-36s %12s  %s\n' "$$file" "$$(stat -c %s "$$file")" "$$(sha256sum "$$file" | cut -d ' ' -f 1)"; \
  done; \
} > MANIFEST.part && mv MANIFEST.part MANIFEST && cat MANIFEST
endef

.PHONY: handoff handoff-walker handoff-top handoff-manifest pin-table port-slack port-slack-fails

handoff: handoff-walker handoff-top port-slack
	@$(handoff_manifest)

handoff-manifest:
	@$(handoff_manifest)

# WALKER
# The abstract must carry the supply pins and the obstructions that the top's grid and router need.
handoff-walker:
	@$(call handoff_check,$(call handoff_sources,$(HANDOFF_WALKER)) $(WALKER_FINAL)/6_final.odb,$(call handoff_derived,$(HANDOFF_WALKER),$(WALKER_FINAL)),$(WALKER_FINAL)/6_final.odb,$(HANDOFF_DIR)/rast_walker)
	@for use in POWER GROUND; do \
	  grep -q "USE $$use ;" $(WALKER_VIEWS)/rast_walker.lef || \
	    { echo "handoff: $(WALKER_VIEWS)/rast_walker.lef has no $$use pin" >&2; exit 1; }; \
	done
	@grep -q '^ *OBS *$$' $(WALKER_VIEWS)/rast_walker.lef || \
	  { echo "handoff: $(WALKER_VIEWS)/rast_walker.lef has no obstructions" >&2; exit 1; }
	@$(call handoff_copy,$(HANDOFF_DIR)/rast_walker,$(HANDOFF_WALKER))

# TOP
# The netlist must hold the walkers as macros, instances without a module of their own. The abstract of the L comes
# from the final database (top_abstract.tcl). When its own check fails, the top's part of the hand-off is removed.
handoff-top:
	@$(call handoff_check,$(call handoff_sources,$(HANDOFF_TOP)) $(TOP_FINAL)/6_final.odb,$(call handoff_derived,$(HANDOFF_TOP),$(TOP_FINAL)),$(TOP_FINAL)/6_final.odb,$(HANDOFF_DIR)/huacho_rast)
	@walkers=$$(grep -cE '^ *rast_walker ' $(TOP_FINAL)/6_final.v); \
	if [ $$walkers = 0 ] || grep -q '^module rast_walker' $(TOP_FINAL)/6_final.v; then \
	  echo "handoff: $(TOP_FINAL)/6_final.v does not hold the walkers as macros ($$walkers instances)" >&2; exit 1; \
	fi; \
	echo "handoff: $(TOP_FINAL)/6_final.v holds $$walkers walker macros"
	@$(call handoff_copy,$(HANDOFF_DIR)/huacho_rast,$(HANDOFF_TOP))
	@mkdir -p $(HANDOFF_LOGS); \
	TOP_SCRIPTS=$(HANDOFF_ROOT)/flow/scripts TOP_ABSTRACT_ODB=$(TOP_FINAL)/6_final.odb \
	TOP_ABSTRACT_LEF=$(HANDOFF_DIR)/huacho_rast/huacho_rast.lef \
	  openroad -no_init -no_splash -exit -threads 1 $(HANDOFF_ROOT)/flow/scripts/top_abstract.tcl \
	  > $(HANDOFF_LOGS)/huacho_rast_abstract.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|ok|notch|pins|supply)' $(HANDOFF_LOGS)/huacho_rast_abstract.log; \
	if [ $$status != 0 ]; then \
	  rm -rf $(HANDOFF_DIR)/huacho_rast; \
	  echo "handoff: top abstract failed, see $(HANDOFF_LOGS)/huacho_rast_abstract.log" >&2; exit 1; \
	fi

# PORT SLACK
# The worst path of each port group on the final top, with the walkers as their views, setup at SS and hold at FF in
# both modes, for the integration notes. Every session must end with its own count of failures.
PORT_SLACK_DIR = $(HANDOFF_DIR)/huacho_rast/port_slack

port-slack:
	@mkdir -p $(PORT_SLACK_DIR) $(HANDOFF_LOGS); \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    PORT_MODE=$$mode PORT_CORNER=$$corner PORT_TOP_RESULTS=$(TOP_FINAL) PORT_WALKER_VIEWS=$(WALKER_VIEWS) \
	      sta -no_init -no_splash -exit $(HANDOFF_ROOT)/scripts/port_slack.tcl \
	      > $(HANDOFF_LOGS)/port_slack_$${mode}_$$corner.log 2>&1; \
	    status=$$?; \
	    grep -q "^port slack $$mode $$corner: 0 failures" $(HANDOFF_LOGS)/port_slack_$${mode}_$$corner.log || status=1; \
	    sed -n '/^group /,/^port slack /p' $(HANDOFF_LOGS)/port_slack_$${mode}_$$corner.log \
	      > $(PORT_SLACK_DIR)/$${mode}_$$corner.txt; \
	    cat $(PORT_SLACK_DIR)/$${mode}_$$corner.txt; \
	    if [ $$status != 0 ]; then \
	      echo "handoff: port slack $$mode $$corner failed, see $(HANDOFF_LOGS)/port_slack_$${mode}_$$corner.log" >&2; \
	      exit 1; \
	    fi; \
	  done; \
	done

# Read without its extraction, the top must stop and name the missing file.
port-slack-fails:
	@mkdir -p $(HANDOFF_LOGS)
	! PORT_TOP_RESULTS=$(TOP_FINAL) PORT_WALKER_VIEWS=$(WALKER_VIEWS) PORT_TOP_SPEF=$(HANDOFF_LOGS)/missing.spef \
	  sta -no_init -no_splash -exit $(HANDOFF_ROOT)/scripts/port_slack.tcl > $(HANDOFF_LOGS)/port_slack_missing.log 2>&1
	grep 'FAIL input .*missing.spef is missing or empty' $(HANDOFF_LOGS)/port_slack_missing.log

# PIN TABLE
# The table of the top's pins in doc/integration.rst, from the top's latest database with placed pins, or, before
# there is one, from the pin script's rules on the walker's abstract.
PIN_TABLE_ODB ?= $(firstword $(wildcard $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/3_place.odb $(TOP_FINAL)/2_floorplan.odb))
PIN_TABLE_WALKER_LEF ?= $(WALKER_VIEWS)/rast_walker.lef

pin-table:
	PIN_TABLE_ODB=$(PIN_TABLE_ODB) PIN_TABLE_WALKER_LEF=$(PIN_TABLE_WALKER_LEF) \
	PIN_TABLE_OUT=$(HANDOFF_ROOT)/doc/integration.rst \
	  openroad -no_init -no_splash -exit -threads 1 $(HANDOFF_ROOT)/scripts/top_pin_table.tcl
