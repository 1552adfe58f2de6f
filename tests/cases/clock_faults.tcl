set block [ord::get_db_block]

# SRAM CLOCK PINS STRAIGHT FROM THE PORT
set port_net [[$block findBTerm $core_clock] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $port_net
  }
}
