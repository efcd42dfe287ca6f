# Put one register file's read clock back on the clock root

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm rclk] disconnect
    [$inst findITerm rclk] connect [[$block findBTerm clk] getNet]
    break
  }
}
