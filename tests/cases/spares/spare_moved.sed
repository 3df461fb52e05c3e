# Moves spare_cfg_flop_0 to the partition's south-west corner, far from its cluster
/^ *- spare_cfg_flop_0 SDFH/s/PLACED ( -*[0-9]* -*[0-9]* )/PLACED ( 1080 1080 )/
