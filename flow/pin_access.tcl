# Preferred access points of every signal pin of a placed database, written one pin a line.
# Input: PIN_ACCESS_ODB, PIN_ACCESS_OUT, and the flow's routing layers (FASTROUTE_TCL).
read_db $::env(PIN_ACCESS_ODB)
source $::env(FASTROUTE_TCL)
pin_access

set out [open $::env(PIN_ACCESS_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    puts $out [list "[$inst getName]/[[$iterm getMTerm] getName]" [lmap point [$iterm getPrefAccessPoints] {$point getPoint}]]
  }
}
close $out
