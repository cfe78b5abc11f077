BUILD ?= build/$(DESIGN)
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_OUT = build/signoff_checks
SIGNOFF_JOBS ?= $(THREADS)
SYNTH_NETLIST = $(BUILD)/synth/$(DESIGN).v
FLOORPLAN_DEF = $(BUILD)/scan/scan.def
PLACED_DEF = $(BUILD)/global/global.def

# CI adds mutants and coverage, since the bench passes
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

# read request registers of both tables and the engines' read data registers
BANK_REQUEST ?= u_counter_table.request_* u_policer_table.request_*
BANK_DATA ?= g_engine*.counter_data* g_engine*.policer_data_level* g_engine*.u_refill.elapsed*

.PHONY: check-design check-function check-design-1200 check-early check-floorplan check-utilization check-slvt check-bank-depth test-checks ci

check-design:
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/design

check-function:
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

# the 1,200 MHz grade: its locked files and its bench at its own period
check-design-1200:
	signoff run -j $(SIGNOFF_JOBS) signoff/$(DESIGN)_1200.toml --only lock,design,bench --out $(SIGNOFF_OUT)/design_1200

check-early: $(SYNTH_NETLIST) $(BUILD)/global/global.odb
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(SIGNOFF_OUT)/early_synth
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early_placed

check-floorplan: $(BUILD)/scan/scan.odb $(BUILD)/global/global.odb
	scripts/check_floorplan --placed $(PLACED_DEF) --floorplan $(FLOORPLAN_DEF) --lef $(LEF_FILES) \
	  --settings flow/config.mk --halo $(MACRO_HALO)

check-utilization: $(BUILD)/scan/scan.odb
	scripts/check_utilization $(FLOORPLAN_DEF) --lef $(LEF_FILES)

check-slvt: $(SYNTH_NETLIST)
	scripts/check_slvt $(SYNTH_NETLIST)

check-bank-depth: $(SYNTH_NETLIST)
	scripts/check_bank_depth $(SYNTH_NETLIST) --lef $(LEF_FILES) \
	  --request $(foreach name,$(BANK_REQUEST),'$(name)') --data $(foreach name,$(BANK_DATA),'$(name)')

test-checks:
	tests/run_checks.sh

# Every step runs and is counted. Steps that read a flow's outputs are counted as failed, not run,
# when that flow fails, so that no stage is tried twice. The second flow is the 1,200 MHz grade's.
CI_STEPS = test-checks check-function check-design-1200
CI_FLOW = ci-flow
CI_FLOW_STEPS = equivalence check-early check-floorplan check-utilization check-slvt check-bank-depth
CI_GRADE_FLOW = ci-flow-1200
CI_GRADE_STEPS = check-early-1200 check-floorplan-1200 check-utilization-1200 check-slvt-1200 check-bank-depth-1200 check-spares-placed-1200 \
  metal-proof-1200 test-metal-proof-bad-1200 check-spares-1200

ci:
	@passed=0; failed=0; failures=""; \
	step() { \
	  echo "== $$1"; \
	  if $(MAKE) --no-print-directory $$1; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$1"; return 1; fi; \
	}; \
	for name in $(CI_STEPS); do step $$name; done; \
	for flow in "$(CI_FLOW)|$(CI_FLOW_STEPS)" "$(CI_GRADE_FLOW)|$(CI_GRADE_STEPS)"; do \
	  if step $${flow%%|*}; then \
	    for name in $${flow#*|}; do step $$name; done; \
	  else \
	    for name in $${flow#*|}; do echo "== $$name not run, the flow failed"; failed=$$((failed + 1)); failures="$$failures $$name"; done; \
	  fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
