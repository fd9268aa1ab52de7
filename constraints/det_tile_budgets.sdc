# FUNCTIONAL CLOCK AND PORT BUDGETS
# The revised table: the top's side of each port group, from flat timing of
# both routed levels with a margin on every placement. The partition keeps
# the rest of the 913 ps.
set period 941
array set port_delay {
  tone     540
  factor   540
  reset    540
  test     456
  scan_in  700
  llr      456
  scan_out 650
}

# The top's registers can launch before the partition's mean clock arrival,
# so inputs arrive up to 50 ps early and outputs are sampled up to 10 ps early.
array set port_early {
  input  -50
  output -10
}
