s/ ( spare_g000_sdfh_0 CLK )//
