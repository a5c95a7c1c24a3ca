# the router's own options for steps of the flow

# a bounded tree: registers on port paths must stay near the mean arrival, which skew spent on timing
# breaks; the builder keeps about 70 ps of its limit for legalizing and routing
set clock_tree_options {-max_skew 80}
