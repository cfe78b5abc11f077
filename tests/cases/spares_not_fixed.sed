/- spare_g001_tie_hi /s/FIXED/PLACED/
