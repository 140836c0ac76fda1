# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M9 straps
# Power stays on M1, M2, M8 and M9. The M9 pitch plus a strap's width is less
# than a line memory's width, so every macro lies under a VDD and a VSS strap.
# The straps are 1.2 um wide, because a line memory draws about 8 mW through
# the stacks under a single crossing of each net, and 0.4 um straps leave its
# drop well over the 2% limit.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -pitch 6.48 -offset 1.22 -extend_to_core_ring

# M8 straps between rails
# M8 runs parallel to the rails, so a strap over a rail would block the via
# stacks from M9 to every rail under it. Each strap therefore sits midway
# between two rails (an odd multiple of 0.135 um from the core edge) and is
# narrow enough to clear the stack landings on both.
add_pdn_stripe -grid core -layer M8 -nets VDD -width 0.12 -pitch 6.48 -offset 1.755 -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 -nets VSS -width 0.12 -pitch 6.48 -offset 4.995 -extend_to_core_ring

# Join rails and straps by via stacks
# Two cuts at 0.114 um per level keep the V6 to V8 arrays legal and leave
# most M3 to M7 tracks under a strap free.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -max_rows 1 -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the memories' M4 pins from the M9 straps that cross them
# Each stack takes up to five cuts a level, because ten cuts widen the
# landings on M5 to M7 to 1.1 um, over the 640 nm width limit of M7 (M7.W.2).
# The V5 level uses the kit's fixed via VIA56, because the generate rule fits
# one V5 cut to a 24 nm M5 wire. That single cut would carry over half of the
# stack's resistance and put a line memory's drop over the 2% limit.
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells {fakeram_256x64 fakeregfile_64x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M9} -max_columns 5 -max_rows 2 -cut_pitch 0.114 \
    -fixed_vias {VIA56}
