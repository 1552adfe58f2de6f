set block [ord::get_db_block]

# The scan flop that drives a net, through buffers and inverters.
proc flop_behind {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {[regexp {^(BUF|INV|CKINV|HB[0-9])} $master]} {
      return [flop_behind [[$inst findITerm A] getNet]]
    }
    error "[$net getName] is driven by $master [$inst getName], which is no buffer, inverter or flop"
  }
  error "[$net getName] has no driver"
}

# CONTROL FLOPS WITHOUT RESET
# The flop behind each output takes its own output as data, so it keeps the unknown value it starts with.
foreach port {dma_valid apb_pslverr} {
  set flop [flop_behind [[$block findBTerm $port] getNet]]
  set data [$flop findITerm D]
  $data disconnect
  $data connect [[$flop findITerm QN] getNet]
  puts "Planted: $port from [$flop getName], which has lost its reset"
}
