# dru_top, functional mode, revision B0 (ps, fF)

# The A0 constraints, found beside this file, since the flow reads it from another folder.
source [file join [file dirname [file normalize [info script]]] .. constraints dru_top.func.sdc]

# B0 hold uncertainty on both clocks; setup keeps A0's 27 ps
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]

# B0 limit on data transitions: the data paths of every clock. The clock tree is frozen
# from A0 and keeps A0's limit; on the top of run 13 the ring clock's leaf inputs
# behind clknet_1_0_0_ring_clk_regs reach 140.8 ps at SS.
set_max_transition 120 -data_path [all_clocks]
