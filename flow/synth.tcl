# Synthesis with clock gates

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
