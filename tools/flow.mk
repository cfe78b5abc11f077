SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
VIEW_TOOL = openroad

SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version)
PNR_VERSION := $(shell $(PNR_TOOL) --version)
VIEW_VERSION := $(shell $(VIEW_TOOL) -version)

# a run record makes the exit code tell pass, fail or not checked
synth_run = $(SYNTH_TOOL) --run-record $(1)/run.json tools/synth.tcl
pnr_run = $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit $(1)
view_run = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -threads $(THREADS) -no_init -no_splash -exit $(1)

# time and peak memory of a stage
measure = /usr/bin/time -f 'seconds %e\nkilobytes %M' -o $(1)/resources.txt

# Tool messages that the CI flow treats as faults. SDC-002 is a constraint that failed or matched nothing in
# synthesis, and a timer warning of a name that is not found or of an exception that does nothing is one in placement.
SYNTH_FAULTS = SDC-002
PNR_FAULTS = \[WARNING STA-[0-9]+\] .*(not found|does nothing)
