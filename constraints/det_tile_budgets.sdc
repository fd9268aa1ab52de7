# FUNCTIONAL CLOCK AND FIRST PORT BUDGETS
# Each side of a tile port gets half the period less the setup uncertainty,
# (941 - 28) / 2 = 456 ps of external delay.
set period 941
array set port_delay {
  tone    456
  factor  456
  llr     456
  control 456
}
