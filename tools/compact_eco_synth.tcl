# Compact derivative, revision B: synthesis settings

# The derivative's settings, at the thread count of SYNTH_THREADS. The count
# leaves the netlist as it is: the derivative's RTL gave its netlist byte
# for byte at 4 threads as at 8.
source tools/low_power_synth.tcl
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
