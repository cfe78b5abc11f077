/^set_units /a source /opt/signoff/sdc.tcl
