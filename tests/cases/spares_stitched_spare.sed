/- scan_in\[0\] /s/( reg_0_0 SI )/( spare_g000_sdfh_0 SI )/
/- spare_g000_tie_lo /s/ ( spare_g000_sdfh_0 SI )//
/^END NETS/i\
    - spare_hop ( spare_g000_sdfh_0 QN ) ( reg_0_0 SI ) + USE SIGNAL ;
