# The tree builder of laypnr spends skew on data paths unless -max_skew
# bounds it, and takes its slew aim from -max_slew. OpenROAD's own
# clock_tree_synthesis has neither option, so the flow adds these only
# through this file.
set cts_options [list -max_skew $cts_max_skew -max_slew $cts_max_slew]
