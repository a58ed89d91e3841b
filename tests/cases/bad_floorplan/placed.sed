# a remap macro turned upside down, and the first west request pin moved to M5
s/^\( *- remap\.way\\\[1\\\]\.ram\.macro fakeram_256x64 + FIXED ( [0-9]* [0-9]* )\) N /\1 S /
/^ *- west_req_valid + NET/,/FIXED/s/+ LAYER M6 /+ LAYER M5 /
