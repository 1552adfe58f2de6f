set block [ord::get_db_block]

# CONSTRAINT ON A MISSPELT PORT
set_input_delay 100 -clock clk [get_ports tcp_vallid]

# OUTPUT WITHOUT A DELAY
unset_output_delay -clock clk [get_ports evt_valid]

# MACRO ON ITS NEIGHBOUR
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
lassign $macros moved neighbour
$moved setPlacementStatus PLACED
$moved setLocation {*}[$neighbour getLocation]
$moved setPlacementStatus FIRM

# MACRO SUPPLY LEFT OPEN
[$neighbour findITerm VDD] disconnect
