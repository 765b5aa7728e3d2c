# ----------------------------------------------------------------------------
# rules_bad.sdc
# Clock of the layout rules case
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 869.565 [get_ports clk_core]
