# Clocks of the port crossing case

# cfg_clk rises on every second core_clk edge, as in constraints/func.sdc.
create_clock -name core_clk -period 943 -waveform {0 471.5} [get_ports core_clk]
create_clock -name cfg_clk -period 1886 -waveform {0 943} [get_ports cfg_clk]
