# Port environment, limits and derates

# Select the corner
# Sign-off sets SIGNOFF_ROLE for each corner it loads. The flow times its
# slow and fast corners in one session, so it takes the slow derates unless
# TIMING_ROLE names another role.
set timing_role slow
if {[info exists ::env(TIMING_ROLE)]} {
    set timing_role $::env(TIMING_ROLE)
}
if {[info exists ::SIGNOFF_ROLE]} {
    set timing_role $::SIGNOFF_ROLE
}

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Limit transitions
set_max_transition 70 [current_design]
set_max_transition -clock_path 45 [all_clocks]

# Derate cells and nets
# The slow corner carries 5% on-chip variation plus a 5% aging allowance on
# late cell delay. The fast and typical corners are fresh silicon.
switch -- $timing_role {
    slow {
        set_timing_derate -cell_delay -late 1.10
        set_timing_derate -cell_delay -early 0.95
    }
    fast - typical {
        set_timing_derate -cell_delay -late 1.05
        set_timing_derate -cell_delay -early 0.95
    }
    default {
        error "environment.sdc: unknown timing role $timing_role"
    }
}
set_timing_derate -net_delay -late 1.05
set_timing_derate -net_delay -early 0.95

# Derate the memories
# The fakeram and fakeregfile views are typical only, so their delays carry
# 10% both ways at every corner. A lib-cell derate replaces the global one
# rather than multiplying it, so at the slow corner the memories' late
# derate carries the 5% aging as well: 1.10 x 1.05 = 1.155.
if {$timing_role eq "slow"} {
    set memory_late 1.155
} else {
    set memory_late 1.10
}
set_timing_derate -cell_delay -late $memory_late [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late $memory_late [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
