# ----------------------------------------------------------------------------
# clock_bad.sdc
# Clocks of the clock tree case
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 869.565 [get_ports clk_core]
create_clock -name clk_axi -period 1739.13 [get_ports clk_axi]
