# the project's synthesis script, run again with its inner stages written
# to EQUIV_STAGES as hints for the proof; its netlist is compared with the flow's
rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain -stages $::env(EQUIV_STAGES) {*}$args
}
source $::env(EQUIV_SYNTH_SCRIPT)
