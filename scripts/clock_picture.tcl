source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  if {[string match *_SEQ_* [file tail $lib]]} {
    read_liberty $lib
  }
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# CLOCK CELLS
# The picture shows the macros and the cells that carry the clocks, from the ports down to the
# register clock pins. Only the registers' library is read, to tell them from clock gates. All other
# cells and the supply wiring are taken out of the design read here, never out of a file.
foreach cell [all_registers -cells] {
  set register([[sta::sta_to_db_inst $cell] getName]) 1
}
set clock_cells {}
set nets {}
foreach port [list $core_clock apb_clk] {
  lappend nets [[$block findBTerm $port] getNet]
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $clock_cells [$inst getName]]} {
      continue
    }
    if {[info exists register([$inst getName])]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        dict set clock_cells [$inst getName] 1
        lappend nets [$pin getNet]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $clock_cells [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
puts "Clock picture: [dict size $clock_cells] clock cells"

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width $::env(PICTURE)
