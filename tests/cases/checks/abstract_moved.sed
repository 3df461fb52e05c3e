# Moves the partition's algn_go pin one track along its edge
/PIN algn_go/,/END algn_go/s/RECT  59.748 46.464 59.832 46.488/RECT  59.748 46.608 59.832 46.632/
