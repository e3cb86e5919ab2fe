# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# REGISTER CLOCK
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their arcs take 10% more (specification, section Timing
# budgets): their delays get twice the margin of the cells, and their setup and hold checks 10%
# more, 55 ps for 50. The pattern takes every SRAM macro of the kit that the design reads.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fake*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fake*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fake*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fake*]
