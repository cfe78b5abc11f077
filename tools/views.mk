# The views and their read-back take a thread count of their own. It is not one of the settings that
# the layout stages are stamped with, so a run with fewer threads leaves the stages as they are.
VIEWS_THREADS ?= $(THREADS)
views_run = $(PNR_TOOL) -threads $(VIEWS_THREADS) -no_init -no_splash -exit $(1)
views_check_run = $(VIEW_TOOL) -threads $(VIEWS_THREADS) -no_init -no_splash -exit $(1)
