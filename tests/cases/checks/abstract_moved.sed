# Moves the partition's algn_go pin one track along its edge
/PIN algn_go/,/END algn_go/s/RECT  61.044 46.464 61.128 46.488/RECT  61.044 46.608 61.128 46.632/
