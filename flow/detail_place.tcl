source flow/setup.tcl

# CHANNEL BLOCKAGES
# The legalizer takes a partial blockage as a full one and would empty the pair channels.
# The blockages have shaped global placement, so they are removed here.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# LEGALIZATION
detailed_placement
improve_placement
check_placement

# RESULTS
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
