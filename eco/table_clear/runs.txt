# the locked runs, with the tests of the table clear appended to some of them
+test=workload
+test=remap,clear_held
+test=ordering,clear_deferred
+test=config,clear_traffic
+test=ecc,second_lookup_error,clear_scrub
+test=backpressure,clear_port
+test=reset,clear_reset,clear_after_reset
+test=fulltable,clear_edges
+test=evict_race
+test=superseded_forward
+test=waiting_request
+test=update_order,victim_order
