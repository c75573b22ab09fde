source flow/top/setup.tcl
read_db $build/2_1_floorplan.odb
source flow/top/constraints.tcl

set block [ord::get_db_block]
set die [$block getDieArea]

# An input buffer drives some 60 um of wire from its strip to a tile pin, within the 40 ps that the
# tile's port budget leaves for it; an output buffer drives only its pin.
buffer_ports -inputs -buffer_cell BUFx6f_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Each buffer of a north or south port joins the strip along its edge, below or above the pin.
# The east ports stand below SRAM 7, and their buffers join the south strip beside them.
set count(north_ports) 0
set count(south_ports) 0
foreach bterm [$block getBTerms] {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {
    set strip north_ports
  } elseif {[$box yMin] == [$die yMin] || [$box xMax] == [$die xMax]} {
    set strip south_ports
  } else {
    continue
  }
  [$block findGroup $strip] addInst $inst
  incr count($strip)
}
puts "port buffers: $count(north_ports) in the north strip, $count(south_ports) in the south strip"

write_db $build/3_1_port_buffers.odb
