# Register names for synthesis

# Map each written array to one flop word per element before synthesis.
# Inside synth the memory passes merge a small array into a few wide words
# and renumber its bits, which loses the RTL names of its flops.
memory_collect
memory_map r:WR_PORTS>0

# Keep equal flops apart, so that every RTL register has a flop of its own
# name. A merged flop leaves the other registers without a partner in the
# register-by-register comparison with the RTL.
setattr -set keep 1 {t:$*dff*}
