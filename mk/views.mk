include tools/views.mk

FINAL = $(BUILD)/final
VIEWS = $(BUILD)/views
VIEW_FILES = $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v .pins _slow.lib _fast.lib _slow.spef _fast.spef \
  _func.sdc _shift.sdc)

.PHONY: views check-views test-views-bad signoff signoff-run check-slvt-final check-floorplan-final

views: $(VIEW_FILES) $(BUILD)/views_slow/model.rpt $(BUILD)/views_fast/model.rpt
	@cat $(BUILD)/views_slow/model.rpt $(BUILD)/views_fast/model.rpt
	@cd $(VIEWS) && du -h --apparent-size $(notdir $(VIEW_FILES))

# layout, netlist and constraints as the flow left them
$(VIEWS)/$(DESIGN).gds: $(FINAL)/$(DESIGN).gds
	@mkdir -p $(@D); cp $< $@

$(VIEWS)/$(DESIGN).v: $(FINAL)/final.odb
	@mkdir -p $(@D); cp $(FINAL)/final.v $@

$(VIEWS)/$(DESIGN)_func.sdc: $(SDC_FUNC)
	@mkdir -p $(@D); cp $< $@

$(VIEWS)/$(DESIGN)_shift.sdc: $(SDC_SHIFT)
	@mkdir -p $(@D); cp $< $@

# pin order from the final DEF
$(VIEWS)/$(DESIGN).pins: scripts/pin_order $(FINAL)/final.odb
	@mkdir -p $(@D); scripts/pin_order $(FINAL)/final.def --output $@

# abstract
$(eval $(call stamp,views_abstract,flow/views.tcl $(FINAL)/final.odb,$(LIBRARY_SETTINGS) PNR_VERSION))
$(VIEWS)/$(DESIGN).lef: $(BUILD)/views_abstract/inputs.sha256
	@mkdir -p $(VIEWS); echo "views_abstract: running"
	@STAGE_IN=$(FINAL)/final.odb VIEWS=$(VIEWS) REPORTS=$(BUILD)/views_abstract VIEW_CORNER=abstract \
	  $(call measure,$(BUILD)/views_abstract) $(call views_run,flow/views.tcl) > $(BUILD)/views_abstract/log 2>&1 \
	  || { tail -20 $(BUILD)/views_abstract/log; exit 1; }

# Timing model and parasitics of one corner, $(1), from the libraries $(2), in a session of its own so
# that no other corner's delays reach the model.
define views_corner
$(eval $(call stamp,views_$(1),flow/views.tcl $(FINAL)/final.odb $(SDC_FUNC) $(RCX_RULES),\
  $(LIBRARY_SETTINGS) $(CORNER_SETTINGS) PNR_VERSION RCX_RULES EXTRACT_ARGS))
$(VIEWS)/$(DESIGN)_$(1).lib $(VIEWS)/$(DESIGN)_$(1).spef &: $(BUILD)/views_$(1)/inputs.sha256
	@mkdir -p $(VIEWS); echo "views_$(1): running"
	@STAGE_IN=$(FINAL)/final.odb VIEWS=$(VIEWS) REPORTS=$(BUILD)/views_$(1) VIEW_CORNER=$(1) VIEW_LIB_FILES='$(2)' \
	  $(call measure,$(BUILD)/views_$(1)) $(call views_run,flow/views.tcl) > $(BUILD)/views_$(1)/log 2>&1 \
	  || { tail -20 $(BUILD)/views_$(1)/log; exit 1; }

$(BUILD)/views_$(1)/model.rpt: scripts/model_figures $(VIEWS)/$(DESIGN)_$(1).lib
	@scripts/model_figures $(VIEWS)/$(DESIGN)_$(1).lib > $$@ || { cat $$@; exit 1; }
endef
$(eval $(call views_corner,slow,$(LIB_FILES)))
$(eval $(call views_corner,fast,$(FAST_LIB_FILES)))

# Read-back of the views in fresh sessions: the abstract and both models under a small top, then the
# netlist with each corner's parasitics under each mode's constraints. A message of a name that is not
# found fails the check as it fails the CI flow. The kit's fast libraries lack some arcs of the slow
# ones (STA-1111), which says nothing of the views.
VIEWS_CHECK ?= $(BUILD)/views_check
CHECK_PARTS ?= abstract func shift
CHECK_LEF ?= $(VIEWS)/$(DESIGN).lef
CHECK_SLOW_SPEF ?= $(VIEWS)/$(DESIGN)_slow.spef
CHECK_FAST_SPEF ?= $(VIEWS)/$(DESIGN)_fast.spef

check-views: $(VIEW_FILES)
	@rm -rf $(VIEWS_CHECK); mkdir -p $(VIEWS_CHECK)
	@cmp -s $(VIEWS)/$(DESIGN).gds $(FINAL)/$(DESIGN).gds || { echo "check-views: the GDS is not the final one"; exit 1; }
	@fail=0; \
	for part in $(CHECK_PARTS); do \
	  CHECK_PART=$$part VIEWS=$(VIEWS) REPORTS=$(VIEWS_CHECK) FINAL_DEF=$(FINAL)/final.def CHECK_LEF=$(CHECK_LEF) \
	    CHECK_SLOW_SPEF=$(CHECK_SLOW_SPEF) CHECK_FAST_SPEF=$(CHECK_FAST_SPEF) \
	    $(call views_check_run,flow/check_views.tcl) > $(VIEWS_CHECK)/$$part.log 2>&1 \
	    || { tail -5 $(VIEWS_CHECK)/$$part.log; fail=1; }; \
	  if grep -E '$(PNR_FAULTS)' $(VIEWS_CHECK)/$$part.log | grep -v 'STA-1111' | head -5 | grep .; then \
	    echo "check-views: $$part views name what is not there"; fail=1; \
	  fi; \
	  if [ -s $(VIEWS_CHECK)/$$part.rpt ]; then echo "check-views: $$part"; sed 's/^/  /' $(VIEWS_CHECK)/$$part.rpt; \
	  else echo "check-views: $$part report missing"; fail=1; fi; \
	done; \
	exit $$fail

# The check must fail on an abstract without one pin and on parasitics without one net, each made from
# the good view by a committed edit.
VIEWS_BAD = $(BUILD)/views_bad
VIEWS_BAD_LEF = tests/cases/views_lef_without_pin.sed
VIEWS_BAD_LEF_FINDING = the LEF misses 1 of the netlist's pins: out_valid
VIEWS_BAD_SPEF = tests/cases/views_spef_without_net.sed
VIEWS_BAD_SPEF_FINDING = nets with a load but no full parasitics: 1

test-views-bad: $(VIEW_FILES)
	@rm -rf $(VIEWS_BAD); mkdir -p $(VIEWS_BAD)
	@sed -f $(VIEWS_BAD_LEF) $(VIEWS)/$(DESIGN).lef > $(VIEWS_BAD)/$(DESIGN).lef
	@sed -f $(VIEWS_BAD_SPEF) $(VIEWS)/$(DESIGN)_slow.spef > $(VIEWS_BAD)/$(DESIGN)_slow.spef
	@fail=0; \
	for case in "abstract CHECK_LEF=$(VIEWS_BAD)/$(DESIGN).lef|$(VIEWS_BAD_LEF_FINDING)" \
	  "func CHECK_SLOW_SPEF=$(VIEWS_BAD)/$(DESIGN)_slow.spef|$(VIEWS_BAD_SPEF_FINDING)"; do \
	  set -- $${case%|*}; finding=$${case#*|}; \
	  if $(MAKE) --no-print-directory check-views CHECK_PARTS=$$1 $$2 VIEWS_CHECK=$(VIEWS_BAD)/$$1 > $(VIEWS_BAD)/$$1.log 2>&1; then \
	    echo "test-views-bad: the $$1 check passed on a bad view"; fail=1; \
	  elif ! grep -qF "$$finding" $(VIEWS_BAD)/$$1.log; then \
	    tail -5 $(VIEWS_BAD)/$$1.log; echo "test-views-bad: the $$1 check failed without the finding '$$finding'"; fail=1; \
	  else \
	    echo "test-views-bad: the $$1 check fails as it should, $$finding"; \
	  fi; \
	done; \
	exit $$fail

# Sign-off from the checkout: every stage to GDS, the views, the whole sign-off run and the project's
# own checks. Each step runs once and is counted, and a step whose layout or views failed is counted
# as failed without being run, so that no stage is tried twice.
SIGNOFF_STEPS ?= views signoff-run check-views check-utilization check-slvt check-slvt-final check-bank-depth \
  check-floorplan-final scan-flush
SIGNOFF_RTL_STEPS ?= check-xprop

signoff:
	@passed=0; failed=0; failures=" "; \
	step() { \
	  echo "== $$1"; \
	  if $(MAKE) --no-print-directory $$1; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures$$1 "; fi; \
	}; \
	step gds; \
	for name in $(SIGNOFF_STEPS); do \
	  case $$name in check-views) needs="gds views" ;; *) needs=gds ;; esac; \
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

check-slvt-final: $(FINAL)/final.odb
	scripts/check_slvt $(FINAL)/final.v

check-floorplan-final: $(BUILD)/scan/scan.odb $(FINAL)/final.odb
	scripts/check_floorplan --placed $(FINAL)/final.def --floorplan $(FLOORPLAN_DEF) --lef $(LEF_FILES) \
	  --settings flow/config.mk --halo $(MACRO_HALO)
