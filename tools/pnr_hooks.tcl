# the router's own options for steps of the flow

# a bounded tree: registers on port paths must stay near the mean arrival, which skew spent on timing
# breaks; the builder keeps about 70 ps of its limit for legalizing and routing
set clock_tree_options {-max_skew 80}

# the router's repair also buffers nets against crosstalk, which no limit asks for; at the top that took
# thousands of buffers over the partitions, so a level may turn it off (kept in the database from then on)
proc router_crosstalk_repair {on} {
  set_signoff_parts -noise_cures [expr {$on ? 1 : 0}]
}
