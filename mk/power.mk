# Power of the final layout with no context, at a quarter of the full rate and at the full rate, from a
# simulation of the final netlist of our own. The macro estimate comes from the sign-off limits, and the
# core period from their func clock.
POWER_MODES = $(BUILD)/power_modes
POWER_LIMITS = $(patsubst %.toml,%.limits.toml,$(SIGNOFF_CONFIG))
POWER_WINDOW ?= 2000

# The simulator builds with four jobs, and the three windows are then timed at once on a thread each.
POWER_THREADS ?= 4
POWER_TIMERS ?= 3

.PHONY: power-modes

power-modes: $(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).odb
	scripts/power_modes --netlist $(BUILD)/$(FINAL_STAGE)/$(FINAL_STAGE).v \
	  --spef $(BUILD)/$(FINAL_STAGE)/reports/final.spef --sdc $(SDC_FUNC) --limits $(POWER_LIMITS) \
	  --lib $(TYPICAL_LIB_FILES) --lef $(LEF_FILES) --design $(DESIGN) --window $(POWER_WINDOW) \
	  --jobs $(POWER_THREADS) --timers $(POWER_TIMERS) --sta '$(VIEW_TOOL) -threads 1 -no_init -no_splash -exit' \
	  --out $(POWER_MODES)
