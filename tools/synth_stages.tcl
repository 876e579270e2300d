# The flow's synthesis again, with its inner stages written for the equivalence check
# The stages only guide the checker; the netlist of this run is not used.

rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain -stages $::env(EQUIV_STAGES_DIR) {*}$args
}

source [file join [file dirname [file normalize [info script]]] synth.tcl]
