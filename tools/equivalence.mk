# The CI flow's last netlist against the RTL that it was built from. The checker refuses paths through a link and inputs in its
# working folder, so it runs in the real build folder with its inputs one folder below.
EQ_STAGE ?= global
EQ_THREADS ?= $(THREADS)
EQ_WALL_S ?= 600
EQ_DIR = $(realpath $(BUILD))/eqcheck
comma = ,

# scan_out leaves the module's port list and becomes a wire
STRIP_SCAN_OUT = s{^(module\s+\S+\s*\()(.*?)(\);)}{my ($$head, $$list, $$tail) = ($$1, $$2, $$3); $$list =~ s/\s*\bscan_out\b\s*,// or $$list =~ s/,\s*\bscan_out\b\s*$$//; "$$head$$list$$tail"}mse; s/output\s*\[8:0\]\s*scan_out;/wire [8:0] scan_out;/

.PHONY: equivalence
equivalence: $(BUILD)/$(EQ_STAGE)/$(EQ_STAGE).odb $(BUILD)/synth/$(DESIGN).v
	@rm -rf $(EQ_DIR); mkdir -p $(EQ_DIR)/in

# placed netlist without the scan outputs, as the reference
	@STAGE_IN=$(BUILD)/$(EQ_STAGE)/$(EQ_STAGE).odb NETLIST_OUT=$(EQ_DIR)/in/placed.v \
	  $(PNR_TOOL) -threads $(EQ_THREADS) -no_init -no_splash -exit tools/eqcheck_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	@perl -0pe '$(STRIP_SCAN_OUT)' $(EQ_DIR)/in/placed.v > $(EQ_DIR)/in/net.v

# reference from the RTL, and the synthesis stages as hints
	@$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(LIB_FILES)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(BASE_RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	@cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/st

# Both clocks count, so the glitch rule is off. Scan is held in functional mode.
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(DESIGN)'"; \
	   echo "verilog_design2_top: '$(DESIGN)'"; \
	   echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(LIB_FILES),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['core_clk', 'ring_clk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0, scan_mode: 0}"; \
	   echo "hints: ['in/st']"; \
	   echo "threads: $(EQ_THREADS)"; \
	   echo "budget_wall_s: $(EQ_WALL_S)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $(EQ_DIR)/job.yaml

	@cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E 'Verdict|diagnosis' run.log | tail -5; exit $$status
