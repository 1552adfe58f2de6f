set block [ord::get_db_block]
set db [ord::get_db]

# The scan input that a net feeds, through buffers and the inverter pairs that repair leaves.
proc scan_input_on {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  # A flop's output can also feed functional buffers, so every buffer is tried in turn.
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB[0-9]|INV)} $master]} {
      if {![catch {scan_input_on [[[$iterm getInst] findITerm Y] getNet]} found]} {
        return $found
      }
    }
  }
  error "[$net getName] feeds no scan input"
}

# CHAIN 3 ONE FLOP SHORT
# The flop after the hundredth takes its scan input from ahead of the hundredth, which drops out.
set input [scan_input_on [[$block findBTerm "scan_in\[3\]"] getNet]]
for {set step 1} {$step < 100} {incr step} {
  set input [scan_input_on [[[$input getInst] findITerm QN] getNet]]
}
set skipped [$input getInst]
set after [scan_input_on [[$skipped findITerm QN] getNet]]
$after disconnect
$after connect [$input getNet]
puts "Planted: chain 3 skips [$skipped getName]"

# CHAIN 7 WITH ONE FLOP ON THE APB CLOCK
set input [scan_input_on [[$block findBTerm "scan_in\[7\]"] getNet]]
for {set step 1} {$step < 50} {incr step} {
  set input [scan_input_on [[[$input getInst] findITerm QN] getNet]]
}
set moved [$input getInst]
set clock_pin [$moved findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm apb_clk] getNet]
puts "Planted: chain 7 has [$moved getName] on apb_clk"

# CHAIN 15 INVERTED AT ITS OUTPUT
set port_net [[$block findBTerm "scan_out\[15\]"] getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  }
}
set chain_end [odb::dbNet_create $block planted_chain_end_15]
$driver disconnect
$driver connect $chain_end
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] planted_scan_out_inverter]
[$inverter findITerm A] connect $chain_end
[$inverter findITerm Y] connect $port_net
puts "Planted: scan_out\[15\] inverted"
