# Lane synthesis

# Map the small arrays to flip-flops word by word
# Left to the memory passes of synth, the words of an array such as base[3] are
# merged into one wide word, and its flip-flops lose the names that the RTL
# gives them (base[1][6]). The pass is called through yosys because Tcl's own
# proc shadows it.
yosys proc
memory_collect
memory_map
