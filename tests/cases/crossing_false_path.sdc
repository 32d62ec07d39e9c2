source [file join [file dirname [info script]] clock_slow_tree.sdc]

# Bad case: a false path between two of the synchronous clocks.
set_false_path -from [get_clocks clk_word] -to [get_clocks clk_acc]

set_multicycle_path 2 -setup -from [get_clocks clk_acc] -to [get_clocks clk_sol]
