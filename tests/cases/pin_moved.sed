# pix_tvalid one met2 track (0.46 um) to the east
/^    - pix_tvalid + NET pix_tvalid /,/PLACED/s/+ PLACED ( 2671910 1273957 ) N ;/+ PLACED ( 2672370 1273957 ) N ;/
