# Leaves every path 400 ps short, so that the gate judgement must fail
set_clock_uncertainty -setup 425 [all_clocks]
