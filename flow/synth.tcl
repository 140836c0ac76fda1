# Synthesis with clock gates

# Keep the RTL register names
# The register arrays that the frontend reads as memories (age_q, rel_q,
# skid_q, log_q, drop_count) are mapped to word registers before the first
# synth call, because memory_share and opt_mem_widen otherwise merge their
# words and the flip-flops lose the RTL's word index. FSM extraction is off
# in every call, since a recoded state register (pair, s1_table_reason_q)
# has no counterpart in the RTL comparison at sign-off.
proc synth {args} {
    yosys memory_map
    yosys synth -nofsm {*}$args
}

# Infer clock gates ahead of flip-flop mapping
# The stock script maps flip-flops in one dfflibmap call, and its
# 'yosys -import' keeps a command that already exists, so this procedure
# puts the gating in front of that call. Each set of at least four
# flip-flops that share a clock and an enable gets one ICG. Its SE pin is
# tied low until scan stitching connects it to scan_enable.
proc dfflibmap {args} {
    yosys clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size 4
    yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
