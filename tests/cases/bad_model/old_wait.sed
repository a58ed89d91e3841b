# the packet waits for deferred lookups alone, as in release 1.2
s/^\(    if \)traffic_idle \& !station then$/\1true then/
