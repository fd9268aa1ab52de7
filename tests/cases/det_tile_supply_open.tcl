# Bad input for the supply check: one cell added after the last
# global_connect, and one cell whose VDD pin is taken off its net.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
odb::dbInst_create $block $master late_buffer
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
    [$inst findITerm VDD] disconnect
    break
  }
}
