# release 2.3, a change in metal alone on release 2.2's finished layout

.PHONY: metal-synth metal-patch metal-proof metal
metal-synth: $(BUILD)/metal_synth/$(DESIGN).v
metal-patch: $(METAL_PATCH)
metal-proof: $(BUILD)/metal_proof/verdict.txt
metal: $(BUILD)/metal/metal.odb

# synthesis of release 2.3's RTL, as for release 2.2; only compared, never laid out
$(eval $(call stamp,metal_synth,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl,$(LIBRARY_SETTINGS) SYNTH_DONT_USE RTL_FILES SYNTH_VERSION))
$(BUILD)/metal_synth/$(DESIGN).v: $(BUILD)/metal_synth/inputs.sha256
	@rm -rf $(@D)/stages; echo "metal_synth: running"
	@SYNTH_DIR=$(@D) $(call measure,$(@D)) $(call synth_run,$(@D)) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@cat $(@D)/cells.rpt

# the changed endpoints' new functions mapped onto unused spares of release 2.2's layout
$(eval $(call stamp,metal_patch,scripts/metal_patch scripts/eco_diff scripts/netlist.py scripts/layout.py \
  $(BUILD)/final/final.odb $(BUILD)/metal_synth/$(DESIGN).v,LIB_FILES MACROS METAL_ENDPOINTS ECO_HOLD_PORTS ECO_IGNORE_PORTS))
$(METAL_PATCH): $(BUILD)/metal_patch/inputs.sha256
	@echo "metal_patch: mapping"
	@$(call measure,$(@D)) scripts/metal_patch --layout $(BUILD)/final/final.v --def $(BUILD)/final/final.def \
	  --new $(BUILD)/metal_synth/$(DESIGN).v --lib $(LIB_FILES) --macros $(MACROS) --hold $(ECO_HOLD_PORTS) \
	  --ignore '$(ECO_IGNORE_PORTS)' --endpoints $(foreach name,$(METAL_ENDPOINTS),'$(name)') \
	  --patch $@ --report $(@D)/spares.rpt --used $(@D)/spares_used.tsv > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@sed -n '/^spares taken/,/^cells left/p' $(@D)/spares.rpt

# the patch applied to the database without routing, for the proof
$(eval $(call pnr_stage,metal_edit,flow/metal.tcl,$(BUILD)/final/final.odb,$(METAL_PATCH) $(SDC_FUNC) $(RC_FILE),\
  $(BACKEND_SETTINGS) CLOCK_LAYERS SPARE_CELLS PHYSICAL_CELLS))
$(BUILD)/metal_edit/metal_edit.odb: export METAL_STEP = patch

# The patched netlist is proved equal to release 2.3's synthesis before any wire is routed. The checker
# refuses paths through a link and inputs in its working folder, so it runs in the real build folder
# with its inputs one folder below. Scan outputs are taken off both, and scan is held in functional mode.
METAL_PROOF_DIR = $(realpath $(BUILD))/metal_proof
$(eval $(call stamp,metal_proof,$(BUILD)/metal_edit/metal_edit.odb $(BUILD)/metal_synth/$(DESIGN).v $(RTL_FILES),\
  LIB_FILES EQ_WALL_S))
$(BUILD)/metal_proof/verdict.txt: $(BUILD)/metal_proof/inputs.sha256
	@echo "metal_proof: proving"
	@rm -rf $(METAL_PROOF_DIR)/in $(@D)/verdict.txt; mkdir -p $(METAL_PROOF_DIR)/in
	@perl -0pe '$(STRIP_SCAN_OUT)' $(BUILD)/metal_edit/metal_edit.v > $(METAL_PROOF_DIR)/in/patched.v
	@perl -0pe '$(STRIP_SCAN_OUT)' $(BUILD)/metal_synth/$(DESIGN).v > $(METAL_PROOF_DIR)/in/synth.v
	@$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(LIB_FILES)) --remove-port scan_out \
	  -o $(METAL_PROOF_DIR)/in/ref.v $(RTL_FILES) > $(METAL_PROOF_DIR)/ref.log 2>&1 \
	  || { tail -20 $(METAL_PROOF_DIR)/ref.log; exit 1; }
	@{ echo "input_paths:"; \
	   echo "  - ['in/synth.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/patched.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(DESIGN)'"; \
	   echo "verilog_design2_top: '$(DESIGN)'"; \
	   echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(LIB_FILES),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "clock: ['core_clk', 'ring_clk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0, scan_mode: 0}"; \
	   echo "threads: $(EQ_THREADS)"; \
	   echo "budget_wall_s: $(EQ_WALL_S)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $(METAL_PROOF_DIR)/job.yaml
	@cd $(METAL_PROOF_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E 'Verdict|diagnosis' run.log | tail -5; \
	  if [ $$status -ne 0 ]; then echo "metal_proof: eqcheck exit $$status, the change is not routed"; exit 1; fi
	@grep -E 'Verdict' $(METAL_PROOF_DIR)/run.log | tail -1 > $@

# the patch applied again in a routing session, the touched nets routed, the finished layout written
$(eval $(call pnr_stage,metal,flow/metal.tcl,$(BUILD)/final/final.odb,$(METAL_PATCH) $(BUILD)/metal_proof/verdict.txt \
  $(SDC_FUNC) $(RC_FILE) $(RCX_RULES),$(BACKEND_SETTINGS) CLOCK_LAYERS SPARE_CELLS PHYSICAL_CELLS RCX_RULES EXTRACT_ARGS))
$(BUILD)/metal/metal.odb: export METAL_STEP = route

# GDS merge of release 2.3's DEF
$(eval $(call stamp,metal_gds,flow/gds.py $(BUILD)/metal/metal.odb,LEF_FILES GDS_FILES GDS_LAYER_MAP GDS_ALLOW_EMPTY))
$(BUILD)/metal/$(DESIGN).gds: $(BUILD)/metal_gds/inputs.sha256
	@echo "metal_gds: merging"
	@$(call measure,$(BUILD)/metal_gds) $(PYTHON_EXE) flow/gds.py --def $(BUILD)/metal/metal.def --out $@ \
	  > $(BUILD)/metal_gds/log 2>&1 || { tail -20 $(BUILD)/metal_gds/log; exit 1; }

# The proof must not pass on a patched netlist whose first engine's flag is taken from its spare group's low
# tie, so that a wrong patch is seen to stop the stage.
.PHONY: test-metal-proof-bad
test-metal-proof-bad: $(BUILD)/metal_proof/verdict.txt
	@rm -rf $(METAL_PROOF_DIR)_bad; mkdir -p $(METAL_PROOF_DIR)_bad/in
	@cp $(METAL_PROOF_DIR)/in/* $(METAL_PROOF_DIR)_bad/in/; cp $(METAL_PROOF_DIR)/job.yaml $(METAL_PROOF_DIR)_bad/
	@perl -0pi -e 's/(product_saturated\S*\s*\(.*?\.D\()(spare_g\d+)_\w+?_y\b/$${1}$${2}_tie_lo/s or die "no flag driven by a spare\n"' \
	  $(METAL_PROOF_DIR)_bad/in/patched.v
	@cd $(METAL_PROOF_DIR)_bad && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E 'Verdict' run.log | tail -1; \
	  if [ $$status -ne 0 ]; then echo "test-metal-proof-bad: no proof (exit $$status), so the stage stops as it should"; \
	  else echo "test-metal-proof-bad: a wrong patch was proved"; exit 1; fi

# Pictures of the change on the routed layout: the whole die and the control unit's corner larger, and the
# small ones that the run record shows. The window is the box around the control unit's taken spares.
.PHONY: metal-map
metal-map: $(BUILD)/metal/metal.odb
	@mkdir -p $(BUILD)/metal_map
	scripts/metal_map --def $(BUILD)/metal/metal.def --lef $(LEF_FILES) --used $(SPARES_USED) \
	  --finish $(BUILD)/metal/reports/finish.rpt --output $(BUILD)/metal_map/metal.svg
	scripts/metal_map --def $(BUILD)/metal/metal.def --lef $(LEF_FILES) --used $(SPARES_USED) \
	  --finish $(BUILD)/metal/reports/finish.rpt --output $(BUILD)/metal_map/control.svg --scale 14 \
	  --window $$(awk -F'\t' 'NR > 1 && $$3 ~ /u_control/ {print $$1}' $(SPARES_USED) | sort -u | \
	    scripts/metal_map_window --def $(BUILD)/metal/metal.def --margin 12)
	convert $(BUILD)/metal_map/metal.svg $(BUILD)/metal_map/metal.png
	convert $(BUILD)/metal_map/control.svg $(BUILD)/metal_map/control.png
	convert $(BUILD)/metal_map/metal.png -resize 800x -colors 64 runs/metal/change_1200.png
	convert $(BUILD)/metal_map/control.png -resize 800x800 -colors 64 runs/metal/change_1200_control.png

# The bench on release 2.2's RTL with its rules against release 2.3's RTL with its rules, on the four-state
# simulator with one seed, and the difference of every context and ring read by test, for the run record.
BENCH_SIMULATOR ?= poppy sim --threads 2 --build-threads 2 -nospecify --timescale 1ps/1ps -f {list} --top {top} \
  --seed {seed} {defines} {plusargs}
.PHONY: bench-diff
bench-diff:
	BENCH_SIMULATOR='$(BENCH_SIMULATOR)' tests/bench_diff/run.sh $(BUILD)/bench_diff > $(BUILD)/bench_diff.log 2>&1 \
	  || { tail -5 $(BUILD)/bench_diff.log; exit 1; }
	cp $(BUILD)/bench_diff/bench_diff.txt runs/metal/bench_diff.txt
	@grep '^==' runs/metal/bench_diff.txt
