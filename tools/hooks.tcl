# Options that only the router's own commands take, added to the flow's generic calls.
set ::tool_options(cts) [list -max_skew $::cts_max_skew -max_slew $::cts_max_slew]
set ::tool_options(hold) [list -hold_missed_only -hold_beyond 1]
