/- chain_0_0 /s/ + USE SIGNAL/ ( spare_g000_inv2_0 Y ) + USE SIGNAL/
