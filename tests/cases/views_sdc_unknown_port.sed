/^set_load 20 /s/out_start/out_start out_parity/
