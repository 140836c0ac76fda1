# Norma-WCB flow constraints

# Functional mode with the test pins free
# The flow's repair then also sees the scan shift paths and the test logic.
set ::env(FLOW_TEST_PINS_FREE) 1
source constraints/func.sdc

# Give the test pins the shift period
# Sign-off holds test_mode and scan_enable low in functional mode by case
# analysis, and shift.sdc times them at the 10 ns shift clock. The flow times
# them at ten functional cycles, so that only the hold of the shift paths and
# not an unreal 943 ps budget on the scan enable tree drives its repair.
# Hold counts in the capturing clock's periods, as setup does, because the
# cfg_clk registers capture these paths too.
set_multicycle_path 10 -setup -from [get_ports {test_mode scan_enable}]
set_multicycle_path 9 -hold -end -from [get_ports {test_mode scan_enable}]

# Give the scan outputs the shift period
# Each scan_out port is driven by an AND of its chain's last register with
# scan_enable. Sign-off holds scan_enable low in functional mode, so the port
# is constant there and its paths exist only in shift mode, which shift.sdc
# times at the 10 ns shift clock. Timed at one functional cycle, they would
# hold up the flow's setup repair on ports that sign-off never times at that
# period. The flow times them at ten functional cycles, and the hold check
# stays at its own edge.
set_multicycle_path 10 -setup -to [get_ports scan_out]
set_multicycle_path 9 -hold -end -to [get_ports scan_out]
