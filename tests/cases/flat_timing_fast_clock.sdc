# five times the target frequency, which no register-to-register path meets
create_clock -name clk -period 200 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
