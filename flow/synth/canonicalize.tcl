# arrays to registers
# Unpacked arrays left as memories had the words that one process writes
# merged into wider words, and their registers were then named by the wide
# word's index instead of the array index of the RTL.
yosys proc
memory_collect
memory_map
opt_clean
