include tools/views.mk

FINAL = $(BUILD)/$(FINAL_STAGE)
FINAL_DB = $(FINAL)/$(FINAL_STAGE)
VIEWS = $(BUILD)/views

# Corners of the views, those that sign-off judges. The kit's TT libraries give the typical corner,
# and the register files have the one typical view at all three.
typical_lib = $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(1)_$(2)_TT_nldm_2*.lib*))
TYPICAL_LIB_FILES = $(foreach vt,$(THRESHOLDS),$(foreach group,$(CELL_GROUPS),$(call typical_lib,$(group),$(vt)))) $(MACRO_LIBS)
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
LIBS_slow = $(LIB_FILES)
LIBS_typical = $(TYPICAL_LIB_FILES)
LIBS_fast = $(FAST_LIB_FILES)
MODE_SDC_func = $(SDC_FUNC)
MODE_SDC_shift = $(SDC_SHIFT)

VIEW_FILES = $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v .pins) \
  $(foreach corner,$(VIEW_CORNERS),$(addprefix $(VIEWS)/$(DESIGN)_$(corner),.lib .spef)) \
  $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc))

.PHONY: views check-views test-views-bad check-model test-model-bad signoff signoff-run check-slvt-final \
  check-floorplan-final

# Files of an earlier set of views that this one no longer has are removed, so that none is handed off.
views: $(VIEW_FILES) $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views_$(corner)/model.rpt)
	@for file in $(VIEWS)/*; do \
	  case " $(VIEW_FILES) " in *" $$file "*) ;; *) echo "views: removing $$file"; rm -f $$file ;; esac; \
	done
	@cat $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views_$(corner)/model.rpt)
	@cd $(VIEWS) && du -h --apparent-size $(notdir $(VIEW_FILES))

# layout and netlist as the flow left them
$(VIEWS)/$(DESIGN).gds: $(FINAL)/$(DESIGN).gds
	@mkdir -p $(@D); cp $< $@

$(VIEWS)/$(DESIGN).v: $(FINAL_DB).odb
	@mkdir -p $(@D); cp $(FINAL_DB).v $@

# pin order from the final DEF
$(VIEWS)/$(DESIGN).pins: scripts/pin_order $(FINAL_DB).odb
	@mkdir -p $(@D); scripts/pin_order $(FINAL_DB).def --output $@

# abstract
$(eval $(call stamp,views_abstract,flow/views.tcl $(FINAL_DB).odb,$(LIBRARY_SETTINGS) PNR_VERSION))
$(VIEWS)/$(DESIGN).lef: $(BUILD)/views_abstract/inputs.sha256
	@mkdir -p $(VIEWS); echo "views_abstract: running"
	@STAGE_IN=$(FINAL_DB).odb VIEWS=$(VIEWS) REPORTS=$(BUILD)/views_abstract VIEW_CORNER=abstract \
	  $(call measure,$(BUILD)/views_abstract) $(call views_run,flow/views.tcl) > $(BUILD)/views_abstract/log 2>&1 \
	  || { tail -20 $(BUILD)/views_abstract/log; exit 1; }

# Timing model and parasitics of one corner, $(1), in a session of its own so that no other corner's
# delays reach the model. The kit has one set of extraction rules, so the parasitics are the same at
# every corner.
define views_corner
$(eval $(call stamp,views_$(1),flow/views.tcl $(FINAL_DB).odb $(SDC_FUNC) $(RCX_RULES),\
  $(LIBRARY_SETTINGS) LIBS_$(1) PNR_VERSION RCX_RULES EXTRACT_ARGS VIEW_TIMER_SETTINGS))
$(VIEWS)/$(DESIGN)_$(1).lib $(VIEWS)/$(DESIGN)_$(1).spef &: $(BUILD)/views_$(1)/inputs.sha256
	@mkdir -p $(VIEWS); echo "views_$(1): running"
	@STAGE_IN=$(FINAL_DB).odb VIEWS=$(VIEWS) REPORTS=$(BUILD)/views_$(1) VIEW_CORNER=$(1) VIEW_MODE= \
	  VIEW_LIB_FILES='$(LIBS_$(1))' \
	  $(call measure,$(BUILD)/views_$(1)) $(call views_run,flow/views.tcl) > $(BUILD)/views_$(1)/log 2>&1 \
	  || { tail -20 $(BUILD)/views_$(1)/log; exit 1; }

$(BUILD)/views_$(1)/model.rpt: scripts/model_figures $(VIEWS)/$(DESIGN)_$(1).lib
	@scripts/model_figures $(VIEWS)/$(DESIGN)_$(1).lib > $$@ || { cat $$@; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call views_corner,$(corner))))

# Constraints of mode $(2) at corner $(1), with the port budgets resolved on that corner's parasitics.
# A constraint that names nothing in the layout fails the view as it fails the CI flow.
define views_constraints
$(eval $(call stamp,views_$(2)_$(1),flow/views.tcl $(FINAL_DB).odb $(MODE_SDC_$(2)) $(VIEWS)/$(DESIGN)_$(1).spef,\
  $(LIBRARY_SETTINGS) LIBS_$(1) PNR_VERSION VIEW_TIMER_SETTINGS))
$(VIEWS)/$(DESIGN)_$(2)_$(1).sdc: $(BUILD)/views_$(2)_$(1)/inputs.sha256
	@mkdir -p $(VIEWS); echo "views_$(2)_$(1): running"
	@STAGE_IN=$(FINAL_DB).odb VIEWS=$(VIEWS) REPORTS=$(BUILD)/views_$(2)_$(1) VIEW_CORNER=$(1) VIEW_MODE=$(2) \
	  VIEW_LIB_FILES='$(LIBS_$(1))' \
	  $(call measure,$(BUILD)/views_$(2)_$(1)) $(call views_run,flow/views.tcl) > $(BUILD)/views_$(2)_$(1)/log 2>&1 \
	  || { tail -20 $(BUILD)/views_$(2)_$(1)/log; exit 1; }
	@if grep -E '$(PNR_FAULTS)' $(BUILD)/views_$(2)_$(1)/log; then rm -f $$@; exit 1; fi
endef
$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(eval $(call views_constraints,$(corner),$(mode)))))

# Read-back of the views in fresh sessions: the abstract and the three models under a small top, then
# the netlist with one corner's Liberty and parasitics under each constraints view of that corner. A
# message of a name that is not found fails the check as it fails the CI flow.
VIEWS_CHECK ?= $(BUILD)/views_check
CHECK_PARTS ?= abstract $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(mode)_$(corner)))
CHECK_LEF ?= $(VIEWS)/$(DESIGN).lef
$(foreach corner,$(VIEW_CORNERS),$(eval CHECK_SPEF_$(corner) ?= $(VIEWS)/$(DESIGN)_$(corner).spef))
$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),\
  $(eval CHECK_SDC_$(mode)_$(corner) ?= $(VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc)))

# settings of one part of the read-back, mode_corner or abstract
part_corner = $(lastword $(subst _, ,$(1)))
check_settings = CHECK_PART=$(1) $(if $(filter abstract,$(1)),,CHECK_LIB_FILES='$(LIBS_$(call part_corner,$(1)))' \
  CHECK_SPEF=$(CHECK_SPEF_$(call part_corner,$(1))) CHECK_SDC=$(CHECK_SDC_$(1)))

check-views: $(VIEW_FILES)
	@rm -rf $(VIEWS_CHECK); mkdir -p $(VIEWS_CHECK)
	@cmp -s $(VIEWS)/$(DESIGN).gds $(FINAL)/$(DESIGN).gds || { echo "check-views: the GDS is not the final one"; exit 1; }
	@$(if $(PIN_LEF),cmp -s $(VIEWS)/$(DESIGN).lef $(PIN_LEF) \
	  || { echo "check-views: the LEF differs from the kept abstract $(PIN_LEF)"; exit 1; }; \
	  cmp -s <(tail -n +2 $(VIEWS)/$(DESIGN).pins) <(tail -n +2 $(basename $(PIN_LEF)).pins) \
	  || { echo "check-views: the pin order differs from the kept one $(basename $(PIN_LEF)).pins"; exit 1; }; \
	  echo "check-views: LEF and pin order are those of $(PIN_LEF) and $(basename $(PIN_LEF)).pins")
	@fail=0; \
	$(foreach part,$(CHECK_PARTS),\
	  $(call check_settings,$(part)) VIEWS=$(VIEWS) REPORTS=$(VIEWS_CHECK) FINAL_DEF=$(FINAL_DB).def \
	    CHECK_LEF=$(CHECK_LEF) VIEW_CORNERS='$(VIEW_CORNERS)' \
	    $(call views_check_run,flow/check_views.tcl) > $(VIEWS_CHECK)/$(part).log 2>&1 \
	    || { tail -5 $(VIEWS_CHECK)/$(part).log; fail=1; }; \
	  if grep -E '$(PNR_FAULTS)' $(VIEWS_CHECK)/$(part).log | head -5 | grep .; then \
	    echo "check-views: $(part) views name what is not there"; fail=1; \
	  fi; \
	  if [ -s $(VIEWS_CHECK)/$(part).rpt ]; then echo "check-views: $(part)"; sed 's/^/  /' $(VIEWS_CHECK)/$(part).rpt; \
	  else echo "check-views: $(part) report missing"; fail=1; fi; \
	) \
	exit $$fail

# The check must fail on an abstract without one pin, on parasitics without one net, on constraints
# that name a port the block lacks and on constraints that source the budget helper, each made from
# the good view by a committed edit.
VIEWS_BAD = $(BUILD)/views_bad
VIEWS_BAD_LEF = tests/cases/views_lef_without_pin.sed
VIEWS_BAD_LEF_FINDING = the LEF misses 1 of the netlist's pins: out_valid
VIEWS_BAD_SPEF = tests/cases/views_spef_without_net.sed
VIEWS_BAD_SPEF_FINDING = nets with a load but no full parasitics: 1
VIEWS_BAD_SDC = tests/cases/views_sdc_unknown_port.sed
VIEWS_BAD_SDC_FINDING = read_sdc: [WARNING STA-0366] port 'out_parity' not found.
VIEWS_BAD_SOURCE = tests/cases/views_sdc_sources_helper.sed
VIEWS_BAD_SOURCE_FINDING = the view is not plain SDC: source /opt/signoff/sdc.tcl

test-views-bad: $(VIEW_FILES)
	@rm -rf $(VIEWS_BAD); mkdir -p $(VIEWS_BAD)
	@sed -f $(VIEWS_BAD_LEF) $(VIEWS)/$(DESIGN).lef > $(VIEWS_BAD)/$(DESIGN).lef
	@sed -f $(VIEWS_BAD_SPEF) $(VIEWS)/$(DESIGN)_slow.spef > $(VIEWS_BAD)/$(DESIGN)_slow.spef
	@sed -f $(VIEWS_BAD_SDC) $(VIEWS)/$(DESIGN)_func_slow.sdc > $(VIEWS_BAD)/$(DESIGN)_func_slow.sdc
	@sed -f $(VIEWS_BAD_SOURCE) $(VIEWS)/$(DESIGN)_shift_fast.sdc > $(VIEWS_BAD)/$(DESIGN)_shift_fast.sdc
	@fail=0; \
	for case in "abstract CHECK_LEF=$(VIEWS_BAD)/$(DESIGN).lef|$(VIEWS_BAD_LEF_FINDING)" \
	  "func_slow CHECK_SPEF_slow=$(VIEWS_BAD)/$(DESIGN)_slow.spef|$(VIEWS_BAD_SPEF_FINDING)" \
	  "func_slow CHECK_SDC_func_slow=$(VIEWS_BAD)/$(DESIGN)_func_slow.sdc|$(VIEWS_BAD_SDC_FINDING)" \
	  "shift_fast CHECK_SDC_shift_fast=$(VIEWS_BAD)/$(DESIGN)_shift_fast.sdc|$(VIEWS_BAD_SOURCE_FINDING)"; do \
	  set -- $${case%|*}; finding=$${case#*|}; name=$${2%%=*}; \
	  if $(MAKE) --no-print-directory check-views CHECK_PARTS=$$1 $$2 VIEWS_CHECK=$(VIEWS_BAD)/$$name > $(VIEWS_BAD)/$$name.log 2>&1; then \
	    echo "test-views-bad: the $$1 check passed on a bad view ($$name)"; fail=1; \
	  elif ! grep -qF "$$finding" $(VIEWS_BAD)/$$name.log; then \
	    tail -5 $(VIEWS_BAD)/$$name.log; echo "test-views-bad: the $$1 check failed without the finding '$$finding'"; fail=1; \
	  else \
	    echo "test-views-bad: the $$1 check fails as it should, $$finding"; \
	  fi; \
	done; \
	exit $$fail

# Each corner's timing model against flat timing of the final layout, both under that corner's func
# constraints view: the model under a small top with the kit's libraries, and the netlist with the
# corner's parasitics. Setup and hold slack are compared at every context, timestamp and ring port.
# The bound holds table interpolation (under 1 ps) and the clock pin's load, which the model gives as
# one capacitance where flat timing sees the resistance of the clock's entry wire (up to 4 ps at the
# slow corner with the driving cell of the constraints). A lost derate or a timer that reads the
# layout differently moves the arcs by 15 ps and more.
MODEL_CHECK ?= $(BUILD)/model_check
MODEL_BOUND ?= 5
MODEL_CORNERS ?= $(VIEW_CORNERS)
$(foreach corner,$(VIEW_CORNERS),$(eval CHECK_MODEL_LIB_$(corner) ?= $(VIEWS)/$(DESIGN)_$(corner).lib))

# flat slack and clock insertion of one corner, kept until the views change
define model_flat
$(eval $(call stamp,model_flat_$(1),flow/check_model.tcl $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_$(1).spef \
  $(VIEWS)/$(DESIGN)_func_$(1).sdc,LIBS_$(1) LEF_FILES VIEW_VERSION))
$(BUILD)/model_flat_$(1)/flat_slack.txt: $(BUILD)/model_flat_$(1)/inputs.sha256
	@rm -f $$(@D)/insertion.rpt; echo "model_flat_$(1): running"
	@MODEL_SIDE=flat MODEL_CORNER=$(1) CHECK_LIB_FILES='$(LIBS_$(1))' MODEL_SDC=$(VIEWS)/$(DESIGN)_func_$(1).sdc \
	  MODEL_SPEF=$(VIEWS)/$(DESIGN)_$(1).spef VIEWS=$(VIEWS) REPORTS=$$(@D) \
	  $(call measure,$$(@D)) $(call views_check_run,flow/check_model.tcl) > $$(@D)/log 2>&1 \
	  || { tail -20 $$(@D)/log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_flat,$(corner))))

check-model: $(VIEWS)/$(DESIGN).lef \
  $(foreach corner,$(MODEL_CORNERS),$(BUILD)/model_flat_$(corner)/flat_slack.txt $(CHECK_MODEL_LIB_$(corner)))
	@fail=0; \
	$(foreach corner,$(MODEL_CORNERS),\
	  rm -rf $(MODEL_CHECK)/$(corner); mkdir -p $(MODEL_CHECK)/$(corner); \
	  MODEL_SIDE=model MODEL_CORNER=$(corner) CHECK_LIB_FILES='$(LIBS_$(corner))' MODEL_LIB=$(CHECK_MODEL_LIB_$(corner)) \
	    MODEL_LEF=$(VIEWS)/$(DESIGN).lef MODEL_SDC=$(VIEWS)/$(DESIGN)_func_$(corner).sdc \
	    FLAT_SLACK=$(BUILD)/model_flat_$(corner)/flat_slack.txt MODEL_BOUND=$(MODEL_BOUND) VIEWS=$(VIEWS) \
	    REPORTS=$(MODEL_CHECK)/$(corner) \
	    $(call views_check_run,flow/check_model.tcl) > $(MODEL_CHECK)/$(corner)/log 2>&1 || fail=1; \
	  cat $(BUILD)/model_flat_$(corner)/insertion.rpt; \
	  if [ -s $(MODEL_CHECK)/$(corner)/summary.rpt ]; then cat $(MODEL_CHECK)/$(corner)/summary.rpt; \
	  else tail -5 $(MODEL_CHECK)/$(corner)/log; echo "check-model: $(corner) report missing"; fail=1; fi; \
	) \
	exit $$fail

# The check must fail on a model whose in_valid hold arc is 15 ps low, made from the good one by a
# committed edit.
MODEL_BAD = $(BUILD)/model_bad
MODEL_BAD_EDIT = tests/cases/views_model_hold_low.awk
MODEL_BAD_FINDING = in_valid hold: the model gives

test-model-bad: $(VIEW_FILES) $(BUILD)/model_flat_slow/flat_slack.txt
	@rm -rf $(MODEL_BAD); mkdir -p $(MODEL_BAD)
	@awk -f $(MODEL_BAD_EDIT) $(VIEWS)/$(DESIGN)_slow.lib > $(MODEL_BAD)/$(DESIGN)_slow.lib
	@if cmp -s $(VIEWS)/$(DESIGN)_slow.lib $(MODEL_BAD)/$(DESIGN)_slow.lib; then \
	  echo "test-model-bad: the edit changed nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory check-model MODEL_CORNERS=slow CHECK_MODEL_LIB_slow=$(MODEL_BAD)/$(DESIGN)_slow.lib \
	  MODEL_CHECK=$(MODEL_BAD) > $(MODEL_BAD)/log 2>&1; then \
	  echo "test-model-bad: the check passed on a bad model"; exit 1; \
	elif ! grep -qF '$(MODEL_BAD_FINDING)' $(MODEL_BAD)/log; then \
	  tail -5 $(MODEL_BAD)/log; echo "test-model-bad: the check failed without the finding '$(MODEL_BAD_FINDING)'"; exit 1; \
	else \
	  echo "test-model-bad: the check fails as it should, $$(grep -F '$(MODEL_BAD_FINDING)' $(MODEL_BAD)/log | head -1 | sed 's/^ *//')"; \
	fi

# Sign-off from the checkout: every stage to GDS, the views, the whole sign-off run and the project's
# own checks. Each step runs once and is counted, and a step whose layout or views failed is counted
# as failed without being run, so that no stage is tried twice.
SIGNOFF_STEPS ?= views signoff-run check-views check-model check-utilization check-slvt check-slvt-final check-bank-depth \
  check-floorplan-final scan-flush
SIGNOFF_RTL_STEPS ?= check-xprop

# The 1,200 MHz grade's sign-off builds release 1.1's final DEF first, whose abstract the grade keeps, then
# release 2.2's finished layout and release 2.3's change in metal on it, and holds the spares to their
# places, connections, reach and cost in time.
ifeq ($(GRADE),1200)
SIGNOFF_LAYOUTS = release-1.1 gds
SIGNOFF_STEPS += check-spares spare-whatif
else
SIGNOFF_LAYOUTS = gds
endif

.PHONY: release-1.1
release-1.1:
	@$(MAKE) --no-print-directory GRADE=1062 gds

signoff:
	@passed=0; failed=0; failures=" "; \
	step() { \
	  echo "== $$1"; \
	  if $(MAKE) --no-print-directory $$1; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures$$1 "; fi; \
	}; \
	for name in $(SIGNOFF_LAYOUTS); do step $$name; done; \
	for name in $(SIGNOFF_STEPS); do \
	  case $$name in check-views|check-model) needs="gds views" ;; *) needs=gds ;; esac; \
	  missing=""; \
	  for need in $$needs; do case "$$failures" in *" $$need "*) missing=$$need; break ;; esac; done; \
	  if [ -n "$$missing" ]; then echo "== $$name not run, $$missing failed"; failed=$$((failed + 1)); failures="$$failures$$name "; \
	  else step $$name; fi; \
	done; \
	for name in $(SIGNOFF_RTL_STEPS); do step $$name; done; \
	[ "$$failures" = " " ] || echo "failed:$${failures% }"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff-run:
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG)

check-slvt-final: $(FINAL_DB).odb
	scripts/check_slvt $(FINAL_DB).v

SPARE_LIST = $(BUILD)/detailed/reports/spares.tsv $(BUILD)/detailed/reports/spare_regions.tsv
.PHONY: check-spares check-spares-placed
check-spares: $(FINAL_DB).odb
	scripts/check_spares --def $(FINAL_DB).def --lef $(LEF_FILES) --spares $(word 1,$(SPARE_LIST)) \
	  --regions $(word 2,$(SPARE_LIST)) $(if $(SPARES_USED),--used $(SPARES_USED)) --report $(BUILD)/spare_reach.rpt

# map of the spare groups on the final layout, and the small one that the README shows
.PHONY: spare-map
spare-map: $(FINAL_DB).odb
	@mkdir -p $(BUILD)/spare_map
	scripts/spare_map --def $(FINAL_DB).def --lef $(LEF_FILES) --spares $(word 1,$(SPARE_LIST)) \
	  --regions $(word 2,$(SPARE_LIST)) --output $(BUILD)/spare_map/spares.svg
	convert $(BUILD)/spare_map/spares.svg $(BUILD)/spare_map/spares.png
	convert $(BUILD)/spare_map/spares.png -resize 800x -colors 8 runs/spares_$(GRADE).png

check-spares-placed: $(BUILD)/detailed/detailed.odb
	scripts/check_spares --def $(BUILD)/detailed/detailed.def --lef $(LEF_FILES) --spares $(word 1,$(SPARE_LIST)) \
	  --regions $(word 2,$(SPARE_LIST))

check-floorplan-final: $(BUILD)/scan/scan.odb $(FINAL_DB).odb
	scripts/check_floorplan --placed $(FINAL_DB).def --floorplan $(FLOORPLAN_DEF) --lef $(LEF_FILES) \
	  --settings flow/config.mk --halo $(MACRO_HALO)
