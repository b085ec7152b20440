# Functional mode of the 1.125 GHz grade

# Core period
# The port budgets outside the block keep their picoseconds at this clock, so each inside budget is 53 ps
# shorter than at 941 ps. The crossing and reset limits follow the core period.
set core_period 888
source [file join [file dirname [info script]] vtu_func.sdc]
