# Unpacked arrays that are only ever indexed by constants (slot_source,
# slot_point, bus_index and the like) are flops. Left as memories, they reach
# memory_map after memory_share has joined their words, so each array came
# out as one wide register named after its element 0, and the bits of
# slot_source[1] and [2] were named slot_source[0][8] to [23]. Mapping them
# here, word by word, names every flop after its own element.
memory_collect
memory_map
