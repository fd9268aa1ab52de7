# SPINE REGISTERS
# The forward stages of the four tiles load the same words, and synthesis would merge them into one
# set that drives every tile from one place. Each tile keeps its own registers beside its pair.
setattr -set keep 1 {spine*/t:*dff*}
