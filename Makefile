include flow/config.mk
include tools/flow.mk
-include model/model.mk
-include mk/checks.mk
-include tools/xprop.mk
-include tools/equivalence.mk
-include mk/xprop.mk

SHELL = /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL = place

BUILD ?= build/$(DESIGN)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
export RTL_FILES

# Release 1.0 is laid out from its own RTL, which differs from release 1.1's in the ring node alone.
# Release 1.1 is that layout with the functional ECO of its RTL (mk/eco.mk). The 1,200 MHz grade is laid
# out from release 2.2's RTL, which differs from release 2.3's in the refill and the control alone; release
# 2.3 is that layout with the metal-only change of its RTL (mk/metal.mk).
RELEASE_2_2_FILES = ppe_refill.sv ppe_control.sv
ifeq ($(GRADE),1200)
BASE_RTL_FILES := $(foreach file,$(RTL_FILES),$(if $(filter $(notdir $(file)),$(RELEASE_2_2_FILES)),release/2.2/$(notdir $(file)),$(file)))
else
BASE_RTL_FILES := $(patsubst rtl/ppe_ring_node.sv,release/1.0/ppe_ring_node.sv,$(RTL_FILES))
endif

.PHONY: all synth floorplan scan global place report picture picture-final ci-flow clean-flow FORCE

all: place report picture
synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/pins/pins.odb
scan: $(BUILD)/scan/scan.odb
global: $(BUILD)/global/global.odb
place: $(BUILD)/detailed/detailed.odb
report: $(BUILD)/report/groups.rpt
picture: $(BUILD)/picture/layout.png
picture-final: $(LAYOUT_PICTURE)

# Content stamps. A stage runs again when the digest of its input files and settings changes, whatever the
# files' dates, because its checkpoint depends on the stamp alone and the stamp is rewritten only on a change.
define stamp
$(BUILD)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); printf '%s\n' $(foreach name,$(3),'$(name)=$($(name))'); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

LIBRARY_SETTINGS = DESIGN LIB_FILES LEF_FILES THRESHOLDS

# synthesis
$(eval $(call stamp,synth,$(BASE_RTL_FILES) $(SDC_FUNC) tools/synth.tcl,$(LIBRARY_SETTINGS) SYNTH_DONT_USE BASE_RTL_FILES SYNTH_VERSION))
$(BUILD)/synth/$(DESIGN).v: export RTL_FILES = $(BASE_RTL_FILES)
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256
	@rm -rf $(@D)/stages; echo "synth: running"
	@SYNTH_DIR=$(@D) $(call measure,$(@D)) $(call synth_run,$(@D)) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@cat $(@D)/cells.rpt

# One place-and-route stage: $(1) name, $(2) script, $(3) checkpoint that it starts from,
# $(4) further input files, $(5) settings that it reads.
define pnr_stage
$(eval $(call stamp,$(1),$(2) $(3) $(4),$(LIBRARY_SETTINGS) PNR_VERSION THREADS $(5)))
$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/inputs.sha256
	@rm -rf $(BUILD)/$(1)/reports; mkdir -p $(BUILD)/$(1)/reports; echo "$(1): running"
	@STAGE_IN=$(3) STAGE_OUT=$(BUILD)/$(1)/$(1) REPORTS=$(BUILD)/$(1)/reports \
	  $(call measure,$(BUILD)/$(1)) $(call pnr_run,$(2)) > $(BUILD)/$(1)/log 2>&1 || { tail -20 $(BUILD)/$(1)/log; exit 1; }
endef

$(eval $(call pnr_stage,floorplan,flow/floorplan.tcl,$(BUILD)/synth/$(DESIGN).v,$(SDC_FUNC),\
  SDC_FUNC SITE CORE_UTILIZATION DIE_ASPECT CORE_MARGIN CORE_WIDTH CORE_HEIGHT SCAN_TWINS TRACKS_FILE))
$(BUILD)/floorplan/floorplan.odb: export NETLIST = $(BUILD)/synth/$(DESIGN).v

$(eval $(call pnr_stage,macros,flow/macros.tcl,$(BUILD)/floorplan/floorplan.odb,,\
  INGRESS_WIDTH EGRESS_WIDTH ENGINE_UTILIZATION ENGINE_CELLS INGRESS_CELLS EGRESS_CELLS COUNTER_BANKS POLICER_BANKS LINE_RAMS MACRO_HALO \
  HOLD_BUFFERS_PER_PIN HOLD_BUFFER CHANNEL_FILL PLACE_DENSITY SCAN_TWINS SITE TAP_CELL))

$(eval $(call pnr_stage,pdn,flow/pdn.tcl,$(BUILD)/macros/macros.odb,,TAP_CELL TAP_DISTANCE MACRO_HALO POWER_NET GROUND_NET))

$(eval $(call pnr_stage,pins,flow/pins.tcl,$(BUILD)/pdn/pdn.odb,$(PIN_LEF),MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_PIN_LAYER INGRESS_WIDTH PIN_LEF))

$(eval $(call pnr_stage,scan,flow/scan_swap.tcl,$(BUILD)/pins/pins.odb,,SCAN_TWINS SCAN_ENABLE_PORT ASYNC_STAGES))

$(eval $(call pnr_stage,global,flow/place.tcl,$(BUILD)/scan/scan.odb,$(SDC_FUNC) $(RC_FILE),\
  SDC_FUNC DONT_USE_CELLS PLACE_DENSITY PLACE_SEED MIN_ROUTING_LAYER MAX_ROUTING_LAYER POWER_NET GROUND_NET))
$(BUILD)/global/global.odb: export PLACE_STEP = global

$(eval $(call pnr_stage,detailed,flow/place.tcl,$(BUILD)/global/global.odb,$(SDC_FUNC) $(RC_FILE) $(SPARE_SCRIPTS),\
  SDC_FUNC DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER POWER_NET GROUND_NET SPARE_GROUP $(SPARE_SETTINGS)))
$(BUILD)/detailed/detailed.odb: export PLACE_STEP = detailed

# timing by path group at placement
$(eval $(call stamp,report,flow/report_groups.tcl $(BUILD)/detailed/detailed.odb $(SDC_FUNC) $(RC_FILE),$(LIBRARY_SETTINGS) PNR_VERSION DONT_USE_CELLS SDC_FUNC))
$(BUILD)/report/groups.rpt: $(BUILD)/report/inputs.sha256
	@echo "report: running"
	@STAGE_IN=$(BUILD)/detailed/detailed.odb REPORTS=$(@D) \
	  $(call measure,$(@D)) $(call pnr_run,flow/report_groups.tcl) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@cat $@

# layout picture from the DEF
$(eval $(call stamp,picture,flow/picture.tcl $(BUILD)/detailed/detailed.odb,LEF_FILES VIEW_VERSION))
$(BUILD)/picture/layout.png: $(BUILD)/picture/inputs.sha256
	@echo "picture: drawing"; rm -f $(@D)/*.png
	@STAGE_IN=$(BUILD)/detailed/detailed.def REPORTS=$(@D) $(call view_run,flow/picture.tcl) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@for image in layout grid density congestion; do test -s $(@D)/$$image.png || { echo "picture: $$image.png not written"; exit 1; }; done

# pictures of the routed layout, and the small one that the README shows
$(eval $(call stamp,picture_final,flow/picture.tcl $(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).odb,LEF_FILES VIEW_VERSION))
$(BUILD)/picture_final/layout.png: $(BUILD)/picture_final/inputs.sha256
	@echo "picture_final: drawing"; rm -f $(@D)/*.png
	@STAGE_IN=$(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).def REPORTS=$(@D) $(call view_run,flow/picture.tcl) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@for image in layout grid density congestion; do test -s $(@D)/$$image.png || { echo "picture_final: $$image.png not written"; exit 1; }; done

$(LAYOUT_PICTURE): $(BUILD)/picture_final/layout.png
	convert $< -resize 800x $@

# CI: through global placement, then the checks on its logs and reports. A log or report that is missing
# counts as a failed check.
CI_REPORTS = macros/reports/macros.rpt pdn/reports/supply.rpt pins/reports/pins.rpt \
  global/reports/supply.rpt global/reports/setup.rpt

# The 1,200 MHz grade goes on to detailed placement, where its spares are made.
CI_FLOW_GOAL = global
CI_STAGES = floorplan macros pdn pins scan global
ifeq ($(GRADE),1200)
CI_FLOW_GOAL = place
CI_STAGES += detailed
CI_REPORTS += detailed/reports/supply.rpt detailed/reports/spares.rpt
endif

ci-flow: $(CI_FLOW_GOAL)
	@fail=0; \
	if [ ! -s $(BUILD)/synth/log ]; then echo "ci-flow: synthesis log missing"; fail=1; \
	elif grep -E '$(SYNTH_FAULTS)' $(BUILD)/synth/log; then echo "ci-flow: constraint fault in synthesis"; fail=1; fi; \
	for stage in $(CI_STAGES); do \
	  if [ ! -s $(BUILD)/$$stage/log ]; then echo "ci-flow: $$stage log missing"; fail=1; \
	  elif grep -E '$(PNR_FAULTS)' $(BUILD)/$$stage/log; then echo "ci-flow: constraint fault in $$stage"; fail=1; fi; \
	done; \
	for check in $(CI_REPORTS); do \
	  if [ ! -s $(BUILD)/$$check ]; then echo "ci-flow: $$check missing"; fail=1; \
	  elif ! grep -qx 'violations 0' $(BUILD)/$$check; then grep -v '^violations' $(BUILD)/$$check | head -20; \
	    echo "ci-flow: $$check failed"; fail=1; fi; \
	done; \
	exit $$fail

clean-flow:
	rm -rf $(BUILD)

# later stages, which build on the stage rules above
-include mk/backend.mk
ifeq ($(GRADE),1200)
.PHONY: gds gds-2.2
gds: $(BUILD)/metal/$(DESIGN).gds
gds-2.2: $(BUILD)/final/$(DESIGN).gds
-include mk/metal.mk
else
-include mk/eco.mk
endif
-include mk/views.mk
-include mk/power.mk

# the 1,200 MHz grade's targets from the top: make signoff-1200 is make GRADE=1200 signoff, and so on
GRADE_TARGETS = place gds views check-views check-model signoff signoff-run picture-final ci-flow check-early \
  check-floorplan check-utilization check-slvt check-bank-depth macro-clocks power-modes check-spares check-spares-placed \
  spare-whatif spare-map check-floorplan-final metal-synth metal-patch metal-proof metal test-metal-proof-bad \
  metal-map bench-diff
.PHONY: $(addsuffix -1200,$(GRADE_TARGETS))
$(addsuffix -1200,$(GRADE_TARGETS)):
	@$(MAKE) --no-print-directory GRADE=1200 $(patsubst %-1200,%,$@)
