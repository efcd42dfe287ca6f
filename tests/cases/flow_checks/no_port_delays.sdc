# Clocks without any port delay, so every port path is unconstrained

create_clock -name clk -period 1176 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_case_analysis 0 [get_ports scan_en]
