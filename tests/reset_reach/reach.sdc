# Reset reach test

create_clock -name clk_a -period 8.0 [get_ports clk_a]
create_clock -name clk_b -period 10.0 [get_ports clk_b]
set_case_analysis 0 [get_ports test_mode]
