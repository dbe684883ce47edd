# Core and APB clocks, functional mode
# The core period (ps) sets the speed grade: 709 for the 1.41 GHz grade and
# 666 for the 1.5 GHz grade. Each sign-off configuration gives it as the
# variable CORE_PERIOD_PS of its functional mode, and the flow from the
# configuration it closes to (FLOW_CONFIG in the Makefile).
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS is not set: the core period comes from the speed grade's configuration"
}
set core_period $::env(CORE_PERIOD_PS)
set apb_period 10000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
