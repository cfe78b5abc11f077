/- spare_g000_xor2 /d
s/ ( spare_g000_xor2 A ) ( spare_g000_xor2 B )//
