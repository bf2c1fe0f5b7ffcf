# Synthesis with stages for the equivalence check

# Wrap synthesize so that the project's script also writes its inner stages
# The stages only guide the equivalence search, and the netlist comes out byte for byte the same.
rename synthesize synthesize_netlist
proc synthesize {args} {
    synthesize_netlist -stages $::env(SYNTH_STAGES) {*}$args
}

source tools/synth.tcl
