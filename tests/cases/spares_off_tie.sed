s/ ( spare_g001_aoi22 B2 )//
/^    - scan_en (/s/ + USE SIGNAL/ ( spare_g001_aoi22 B2 ) + USE SIGNAL/
