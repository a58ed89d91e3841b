# laypnr evens out the built tree, with the macros' own buffers on it
repair_clock_tree -max_skew $clock_max_skew
