/^  PIN out_valid$/,/^  END out_valid$/d
