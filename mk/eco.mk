# release 1.1, a functional ECO on the release 1.0 database
ECO_HOLD_PORTS = scan_en scan_mode
ECO_IGNORE_PORTS = scan_out*
export ECO_PATCH = $(BUILD)/eco_diff/patch.txt
export ECO_FILL_WINDOW = 3
export ECO_FILL_PATTERN = FILLER*

.PHONY: eco-synth eco-diff eco-patch eco-final gds gds-1.0
gds: $(BUILD)/eco_final/$(DESIGN).gds
eco-synth: $(BUILD)/eco_synth/$(DESIGN).v
eco-diff: $(ECO_PATCH)
eco-patch: $(BUILD)/eco_patch/eco_patch.odb
eco-final: $(BUILD)/eco_final/eco_final.odb
gds-1.0: $(BUILD)/final/$(DESIGN).gds

# synthesis of release 1.1's RTL, as for release 1.0
$(eval $(call stamp,eco_synth,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl,$(LIBRARY_SETTINGS) SYNTH_DONT_USE RTL_FILES SYNTH_VERSION))
$(BUILD)/eco_synth/$(DESIGN).v: $(BUILD)/eco_synth/inputs.sha256
	@rm -rf $(@D)/stages; echo "eco_synth: running"
	@SYNTH_DIR=$(@D) $(call measure,$(@D)) $(call synth_run,$(@D)) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@cat $(@D)/cells.rpt

# difference between the release 1.0 layout's netlist and the new one
$(eval $(call stamp,eco_diff,scripts/eco_diff scripts/netlist.py $(BUILD)/final/final.odb $(BUILD)/eco_synth/$(DESIGN).v,\
  LIB_FILES MACROS ECO_HOLD_PORTS ECO_IGNORE_PORTS))
$(ECO_PATCH): $(BUILD)/eco_diff/inputs.sha256
	@echo "eco_diff: comparing"
	@$(call measure,$(@D)) scripts/eco_diff --layout $(BUILD)/final/final.v --new $(BUILD)/eco_synth/$(DESIGN).v \
	  --lib $(LIB_FILES) --macros $(MACROS) --hold $(ECO_HOLD_PORTS) --ignore '$(ECO_IGNORE_PORTS)' \
	  --patch $@ --report $(@D)/difference.rpt > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@cat $(@D)/difference.rpt

# patch applied, new cells placed in the fillers' room, touched nets routed again
$(eval $(call pnr_stage,eco_patch,flow/eco_patch.tcl,$(BUILD)/final/final.odb,$(ECO_PATCH) $(SDC_FUNC) $(SDC_SHIFT) $(RC_FILE),\
  $(BACKEND_SETTINGS) CLOCK_LAYERS ECO_FILL_WINDOW ECO_FILL_PATTERN))

# fill and the finished layout, as for release 1.0
$(eval $(call pnr_stage,eco_final,flow/finish.tcl,$(BUILD)/eco_patch/eco_patch.odb,$(SDC_FUNC) $(RC_FILE) $(RCX_RULES),\
  $(BACKEND_SETTINGS) RCX_RULES EXTRACT_ARGS FILL_CELLS PHYSICAL_CELLS))

$(eval $(call stamp,eco_gds,flow/gds.py $(BUILD)/eco_final/eco_final.odb,LEF_FILES GDS_FILES GDS_LAYER_MAP GDS_ALLOW_EMPTY))
$(BUILD)/eco_final/$(DESIGN).gds: $(BUILD)/eco_gds/inputs.sha256
	@echo "eco_gds: merging"
	@$(call measure,$(BUILD)/eco_gds) $(PYTHON_EXE) flow/gds.py --def $(BUILD)/eco_final/eco_final.def --out $@ \
	  > $(BUILD)/eco_gds/log 2>&1 || { tail -20 $(BUILD)/eco_gds/log; exit 1; }
