# The views and their read-back take a thread count of their own. It is not one of the settings that
# the layout stages are stamped with, so a run with fewer threads leaves the stages as they are.
VIEWS_THREADS ?= $(THREADS)
views_run = $(PNR_TOOL) -threads $(VIEWS_THREADS) -no_init -no_splash -exit $(1)
views_check_run = $(VIEW_TOOL) -threads $(VIEWS_THREADS) -no_init -no_splash -exit $(1)

# The layout tool times the inputs of a gate that one signal drives as switching together, which
# makes early edges at such gates up to 22 ps faster. The sign-off timer takes the inputs one at a
# time, so the views are timed that way too, or the model's ring input holds read 17 ps worse than
# flat timing.
export VIEW_TIMER_SETTINGS = set_joint_inputs 0
