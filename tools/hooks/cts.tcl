# laypnr's tree builder spends skew on timing paths unless a limit bounds it, and the port
# registers must stay close to the mean clock arrival.
lappend tree_options -max_skew $clock_max_skew
