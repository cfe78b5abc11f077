# Options of the layout tool's own, beyond OpenROAD's, for the stages after placement. The tree
# builder bounds skew and register clock slew itself, and the extraction keeps the parasitics of a
# layout that still has router violations, so that its timing can be reported.
export CTS_ARGS = -max_skew $(CLOCK_SKEW) -max_sink_slew $(CLOCK_SLEW)
export EXTRACT_ARGS = -allow_connection_faults

# On the routed layout hold repair pads only the ends that miss the margin. By default it also pads
# ends that just meet it, and every buffer that it adds there is a net to route again.
export ECO_HOLD_ARGS = -hold_missed_only
