# Unpacked arrays that are only ever indexed by constants (slot_source,
# slot_point, bus_index and the like) are flops. Left as memories, they reach
# memory_map after memory_share has joined their words, so each array came
# out as one wide register named after its element 0, and the bits of
# slot_source[1] and [2] were named slot_source[0][8] to [23]. Mapping them
# here, word by word, names every flop after its own element.
memory_collect
memory_map

# Synchronous resets get a library gate of their own, last before the flop's
# D input (flow/reset_gates.v gives the cells and the reason). opt_dff finds
# here the resets that the RTL writes as such; the step stops synthesis if
# it leaves any flop with a synchronous reset unmapped. Synthesis proper
# later finds further constant loads that only its own optimization lays
# bare, and merges those as before: for run r46 this step put in 692 gates,
# and the netlist has 180 flop bits whose reset synthesis merged (lane
# datapath registers such as normal, hot, lambda and shift, the
# register-read data u_regs.rsp_data and three bits of u_fold.job).
opt_expr
opt_clean
opt_dff
techmap -map $::env(PAE_FLOW)/reset_gates.v t:\$sdff t:\$sdffe t:\$sdffce
select -assert-none t:\$sdff t:\$sdffe t:\$sdffce

# Registers that the RTL holds twice on purpose are kept apart, because
# opt_merge would join them into one flop under either name.
# Every bank port has its own address register in its channel. Merged, one
# register drove all 16 SRAM address inputs across the die.
setattr -set keep 1 {pae_bank_port*/w:addr_index} {%ci:+[Q]} {t:$*dff*} %i

# slot_reads[k] repeats slot_source[k][0]. Merged, the equivalence check
# lost the partner of one of them and failed select_row.
setattr -set keep 1 {pae_fold*/w:slot_reads} {pae_fold*/w:slot_source*} %u {%ci:+[Q]} {t:$*dff*} %i

# The top bit of each Gray pointer equals the binary count's. Kept apart,
# the pointer that crosses leaves its own flop.
setattr -set keep 1 {pae_ingest*/w:wgray} {pae_ingest*/w:rgray} %u {%ci:+[Q]} {t:$*dff*} %i
