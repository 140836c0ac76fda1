# Norma-WCB scan shift mode

# Clocks
# The tester drives both clocks at 100 MHz with rising edges aligned.
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name cfg_clk -period 10000 -waveform {0 5000} [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test pins high
# Case analysis: the tester keeps test_mode and scan_enable high while the
# chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]

source constraints/environment.sdc

# Count port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Ports on core_clk
set core_inputs [get_ports {in_valid in_data in_byte_en in_addr in_req_id in_domain in_fence out_ready noc_rr_in_data noc_rr_in_ctrl key_load key_value core_rst_n test_mode scan_enable scan_in}]
set core_outputs [get_ports {in_ready out_valid out_data out_mask out_addr out_domain out_tag out_last noc_rr_out_data noc_rr_out_ctrl scan_out}]
set_input_delay {*}$core_outside -max 2500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ports on cfg_clk
set cfg_inputs [get_ports {axil_awvalid axil_awaddr axil_wvalid axil_wdata axil_wstrb axil_bready axil_arvalid axil_araddr axil_rready cfg_rst_n}]
set cfg_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp axil_arready axil_rvalid axil_rdata axil_rresp}]
set_input_delay {*}$cfg_outside -max 2500 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2500 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
