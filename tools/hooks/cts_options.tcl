# Clock tree options of laypnr

# Bound the skew of the whole tree, and build the latencies set on register clock pins as
# skew, which the early code register needs
lappend cts_options -max_skew $cts_max_skew -latency_as_skew
