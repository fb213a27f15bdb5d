# The flow's synthesis run again with its inner stages written, which eqcheck takes as hints

rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::env(EQUIV_STAGES)
}

source $::env(EQUIV_SYNTH_SCRIPT)
