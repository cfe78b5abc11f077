read_db $::env(STAGE_IN)
write_verilog -remove_cells [list TAPCELL* FILLER* DECAP*] $::env(NETLIST_OUT)
