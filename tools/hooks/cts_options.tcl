# The tree builder spends skew on timing unless it is bounded, and the port
# registers of each level must stay close to the mean arrival.
lappend ::cts_options -max_skew $::clock_skew_limit -max_slew $::clock_slew_aim
