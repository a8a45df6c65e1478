# laypnr's tree builder spends skew on timing paths unless a limit bounds it, and the port
# registers must stay close to the mean clock arrival. Its useful skew, a tenth of the period
# unless set, left whole gated trees 0.15 to 0.3 ns off the rest of the clock (run lanes_r10).
lappend tree_options -max_skew $clock_max_skew -useful_skew $clock_useful_skew
