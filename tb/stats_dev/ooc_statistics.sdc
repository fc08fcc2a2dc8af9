# Statistics unit out of context, each clock a third above its own

create_clock -period 8.333 -name core [get_ports clk]
create_clock -period 6.0 -name rx [get_ports rx_clk]
create_clock -period 6.0 -name tx [get_ports tx_clk]
