# Clock path slew case constraints

# Limit the clock's slew below what any clock pin reaches
source tests/cases/layout_checks/case.sdc
set clock_limit 0.02
set_max_transition $clock_limit -clock_path [get_clocks clk]
