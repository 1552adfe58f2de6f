set block [ord::get_db_block]
set master [[ord::get_db] findMaster $macro_master]

# EXTRA SRAMS
# Unplaced copies of the SRAM are added until they alone cover half of the core.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set macro_area [expr {[$master getWidth] * double([$master getHeight])}]
set count [expr {int(ceil(0.5 * $core_area / $macro_area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master planted_sram_$index
}
puts "Planted: $count more SRAMs"
