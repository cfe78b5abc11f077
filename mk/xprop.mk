XPROP_BUILD ?= $(BUILD)/xprop
XPROP_SEED ?= 1
XPROP_BAD_CASE = tests/cases/xprop_no_reset.patch
XPROP_BAD_FINDING = out_data unknown while out_valid is high

.PHONY: check-xprop test-xprop-bad

check-xprop:
	tests/xprop/run.sh --seed $(XPROP_SEED) --design $(DESIGN_JSON) $(XPROP_BUILD)/rtl

# The delay line without the reset of its row pointers must fail on unknown output data, and on nothing else.
test-xprop-bad:
	@mkdir -p $(XPROP_BUILD)
	@if tests/xprop/run.sh --seed $(XPROP_SEED) --patch $(XPROP_BAD_CASE) $(XPROP_BUILD)/no_reset > $(XPROP_BUILD)/no_reset.log 2>&1; then \
	  echo "test-xprop-bad: the run with $(XPROP_BAD_CASE) passed"; exit 1; \
	elif ! grep -q '$(XPROP_BAD_FINDING)' $(XPROP_BUILD)/no_reset.log; then \
	  tail -5 $(XPROP_BUILD)/no_reset.log; echo "test-xprop-bad: the run failed without the finding '$(XPROP_BAD_FINDING)'"; exit 1; \
	fi
	@echo "test-xprop-bad: fails as it should, $(XPROP_BAD_FINDING)"
