# A saved stage with one macro off the grid and onto rows, and one cell off its supply

read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]

set macro [$block findInst u_bank0.u_odd.u_macro]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr { $x + 2 }] [expr { $y + 40000 }]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sg13g2_buf_1" } {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(RESULTS_DIR)/broken.odb
