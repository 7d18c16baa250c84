# Bad input for the clock_slew check: the functional constraints with a
# clock-path transition limit of 5 ps, which no clock pin meets.
source constraints/rob_func.sdc
set_max_transition 5 -clock_path [all_clocks]
