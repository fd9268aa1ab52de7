# Bad input for the macro check: bank 1 is moved onto bank 0, off the grid.
set block [ord::get_db_block]
set bank0 [$block findInst u_store/u_bank0/u_ram]
set bank1 [$block findInst u_store/u_bank1/u_ram]
$bank1 setPlacementStatus PLACED
lassign [$bank0 getLocation] x y
$bank1 setLocation [expr {$x + 1001}] [expr {$y + 5}]
