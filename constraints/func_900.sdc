# ------------------------------------------------------------------------------
# func_900.sdc : functional mode constraints of the 900 MHz grade
# ------------------------------------------------------------------------------

# Only the core clock differs from the 800 MHz grade. The port delays stay in
# ps, so the block's share of each stream path shrinks with the period.
set core_period 1111

source [file join [file dirname [info script]] func.sdc]
