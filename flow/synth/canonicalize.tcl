# arrays to registers
# Unpacked arrays left as memories had the words that one process writes
# merged into wider words, and their registers were then named by the wide
# word's index instead of the array index of the RTL.
yosys proc
memory_collect
memory_map
opt_clean
# State registers keep the RTL's encoding and names. Recoded to one-hot, the
# sequencer's four-bit state became nine registers and its phase and start
# flags lost their partners in the register-by-register comparison with the
# RTL (10 registers differed); kept, every register pairs by name.
yosys setattr -set fsm_encoding {"none"} w:state
