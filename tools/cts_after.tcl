# Trees that start at separate mux outputs are built apart, so the egress tree is evened out against the datapath tree.
repair_clock_tree -max_skew $::env(CTS_MAX_SKEW) -no_timing
