# Low-power variant: clock gates for registers with an enable

# Registers that share an enable get a clock gate in place of their hold
# multiplexers. ICGx4 drives its set of registers alone, where ICGx1 took
# sets of at most 8 and the tree builder put two buffers behind each of
# its 996 gates (run lp_2). The EPE unit and the register block stay as in
# revision A, because the label guard's ECO hangs its flops on the clock
# leaves of their registers.
unset_dont_use {ICGx4_ASAP7_75t_R}
set_clock_gating -cells ICGx4_ASAP7_75t_R -min_bits 8 -except {u_epe.* u_registers.*}
