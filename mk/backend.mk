include tools/backend.mk

# scan stitch
export SCAN_CHAIN_CLOCKS = core_clk:8 ring_clk:1
export SYNC_FIRST_STAGES = *u_*sync.stage1*
export PORT_BUFFER = BUFx4_ASAP7_75t_R

# corners: slow for setup and hold, fast for hold
fast_lib = $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(1)_$(2)_FF_nldm_2*.lib*))
export FAST_LIB_FILES = $(foreach vt,$(THRESHOLDS),$(foreach group,$(CELL_GROUPS),$(call fast_lib,$(group),$(vt)))) $(MACRO_LIBS)
CORNER_SETTINGS = LIB_FILES FAST_LIB_FILES

# clock tree
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_R
export CLOCK_WIRE_LAYER = M5
export CLOCK_LAYERS = M5-M7
export CLOCK_SKEW = 25
export CLOCK_SLEW = 60
export MACRO_CLOCK_PINS = rclk wclk
export MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_R
export MACRO_CLOCK_LATE = 10
export MACRO_CLOCK_GATE = ICGx8DC_ASAP7_75t_R

# Release 1.1's layout was built with the macro clock nodes judged at the slow corner in two rounds.
# The port gates of the 1,200 MHz grade are judged at both corners, since their hold cost shows at the
# fast one.
ifeq ($(GRADE),1200)
export MACRO_CLOCK_SCENES = func_slow func_fast
export MACRO_CLOCK_ROUNDS = 4
else
export MACRO_CLOCK_SCENES = func_slow
export MACRO_CLOCK_ROUNDS = 2
endif
export SETUP_MARGIN = 10
export HOLD_MARGIN = 10

# routing
export ROUTE_ADJUSTMENT = 0.25
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Routed repair. Hold from this extraction came within 2 ps of the sign-off timer's, so the ECO keeps a
# smaller hold margin than the stages that repair on estimates.
export ECO_HOLD_MARGIN = 3

# finishing
export FILL_CELLS = $(foreach tag,R L SL,FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
export PHYSICAL_CELLS = TAPCELL_* FILLER*
export GDS_FILES = $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
export GDS_LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_ALLOW_EMPTY = fakeregfile_*

BACKEND_SETTINGS = $(CORNER_SETTINGS) SDC_FUNC SDC_SHIFT DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER POWER_NET GROUND_NET

.PHONY: stitch cts route eco final scan-flush
stitch: $(BUILD)/stitch/stitch.odb
cts: $(BUILD)/cts/cts.odb
route: $(BUILD)/route/route.odb
eco: $(BUILD)/eco/eco.odb
final: $(BUILD)/final/final.odb

$(eval $(call pnr_stage,stitch,flow/scan_stitch.tcl,$(BUILD)/detailed/detailed.odb,$(SDC_FUNC) $(RC_FILE),\
  SDC_FUNC DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAIN_CLOCKS SYNC_FIRST_STAGES PORT_BUFFER ASYNC_STAGES SPARE_CELLS))

$(eval $(call pnr_stage,cts,flow/cts.tcl,$(BUILD)/stitch/stitch.odb,$(SDC_FUNC) $(SDC_SHIFT) $(RC_FILE),\
  $(BACKEND_SETTINGS) CLOCK_BUFFERS CLOCK_ROOT_BUFFER CLOCK_WIRE_LAYER CLOCK_LAYERS CTS_ARGS MACRO_CLOCK_PINS MACRO_CLOCK_BUFFER MACRO_CLOCK_LATE MACRO_CLOCK_GATE MACRO_CLOCK_SCENES MACRO_CLOCK_ROUNDS SETUP_MARGIN HOLD_MARGIN SPARE_CELLS))

$(eval $(call pnr_stage,route,flow/route.tcl,$(BUILD)/cts/cts.odb,$(SDC_FUNC) $(SDC_SHIFT) $(RC_FILE) $(RCX_RULES),\
  $(BACKEND_SETTINGS) CLOCK_WIRE_LAYER CLOCK_LAYERS ROUTE_ADJUSTMENT RCX_RULES EXTRACT_ARGS SETUP_MARGIN HOLD_MARGIN))

$(eval $(call pnr_stage,eco,flow/eco.tcl,$(BUILD)/route/route.odb,$(SDC_FUNC) $(SDC_SHIFT) $(RC_FILE) $(RCX_RULES),\
  $(BACKEND_SETTINGS) CLOCK_LAYERS RCX_RULES EXTRACT_ARGS ECO_HOLD_MARGIN ECO_HOLD_ARGS HOLD_BUFFER))

$(eval $(call pnr_stage,final,flow/finish.tcl,$(BUILD)/eco/eco.odb,$(SDC_FUNC) $(RC_FILE) $(RCX_RULES),\
  $(BACKEND_SETTINGS) RCX_RULES EXTRACT_ARGS FILL_CELLS PHYSICAL_CELLS))

# GDS merge of the final DEF with the cells' own layouts
$(eval $(call stamp,gds,flow/gds.py $(BUILD)/final/final.odb,LEF_FILES GDS_FILES GDS_LAYER_MAP GDS_ALLOW_EMPTY))
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/gds/inputs.sha256
	@echo "gds: merging"
	@$(call measure,$(BUILD)/gds) $(PYTHON_EXE) flow/gds.py --def $(BUILD)/final/final.def --out $@ \
	  > $(BUILD)/gds/log 2>&1 || { tail -20 $(BUILD)/gds/log; exit 1; }

# scan chain flush on the final netlist
scan-flush: $(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).odb $(BUILD)/stitch/stitch.odb
	tests/scan/flush.sh $(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).v $(BUILD)/stitch/reports/scan_chains.rpt $(BUILD)/scan_flush

# macro clock arrivals against the registers' mean, and macro input hold, on the routed layout
.PHONY: macro-clocks
macro-clocks: $(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).odb
	@mkdir -p $(BUILD)/macro_clocks
	@STAGE_IN=$(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).odb SPEF=$(BUILD)/$(FINAL_STAGE)/reports/final.spef \
	  REPORTS=$(BUILD)/macro_clocks $(call pnr_run,flow/macro_clocks.tcl) > $(BUILD)/macro_clocks/log 2>&1 \
	  || { tail -20 $(BUILD)/macro_clocks/log; exit 1; }
	@cat $(BUILD)/macro_clocks/macro_clocks.rpt

# the nearest spare select put in the engines' worst update paths, on the final database in memory,
# judged against the slack of a whole sign-off run on the same final DEF
SIGNOFF_RUN ?= build/signoff/$(DESIGN)_$(GRADE)
.PHONY: spare-whatif
spare-whatif: $(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).odb
	@rm -rf $(BUILD)/spare_whatif; mkdir -p $(BUILD)/spare_whatif
	@STAGE_IN=$< SPEF=$(BUILD)/$(FINAL_STAGE)/reports/final.spef REPORTS=$(BUILD)/spare_whatif SIGNOFF_RUN=$(SIGNOFF_RUN) \
	  FINAL_DEF=$(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).def \
	  $(call pnr_run,flow/spare_whatif.tcl) > $(BUILD)/spare_whatif/log 2>&1 || { tail -20 $(BUILD)/spare_whatif/log; exit 1; }
	@cat $(BUILD)/spare_whatif/whatif.rpt
	@grep -qx 'violations 0' $(BUILD)/spare_whatif/whatif.rpt
