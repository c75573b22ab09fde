set m5 [$tech findLayer M5]

# M5 straps of the top's grid, which a port pin must not share a track with
set straps {}
set clearance [dbu 0.1]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m5 && ([$box yMin] < [dbu $strip] || [$box yMax] > [dbu [expr {$die_height - $strip}]])} {
        lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
}

proc strap_at {x} {
  foreach strap $::straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
      return 1
    }
  }
  return 0
}

# Array ports stand straight above or below the tile pin that they feed, on M5, or on M7 where a
# strap takes the M5 track. Nets shared by several tiles (clock, scan enable) are placed below.
set on_m7 0
set placed 0
set done {}
dict for {column tile} $tiles {
  set tile_box [$tile getBBox]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] != 1} {
      continue
    }
    set shared 0
    foreach other [$net getITerms] {
      if {[[$other getInst] getMaster] eq $tile_master && [$other getInst] ne $tile} {
        set shared 1
      }
    }
    if {$shared} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMin] > ([$tile_box yMin] + [$tile_box yMax]) / 2 ? [dbu $die_height] : 0}]
    set layer M5
    if {[strap_at $x]} {
      set layer M7
      incr on_m7
    }
    set name [[lindex [$net getBTerms] 0] getName]
    place_pin -pin_name $name -layer $layer -location [list [microns $x] [microns $y]] -force_to_die_boundary
    dict set done $name 1
    incr placed
  }
}
puts "array ports: $placed above or below their tile pins, $on_m7 of them on M7"

proc sorted_ports {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
}

# East and west edges on M4, beside the units that they serve. A step of four tracks (0.192 um).
proc edge_ports {names x first_y step} {
  set y $first_y
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

# the top's own scan chains and the scan enable go west with the register port
set west {}
foreach pattern {reg_clk reg_rst_n w_reg_req w_reg_we w_reg_addr* w_reg_wdata* w_reg_ack w_reg_rdata*
                 w_term_in* w_term_out* scan_en scan_in* scan_out*} {
  foreach name [sorted_ports $pattern] {
    if {![dict exists $done $name]} {
      lappend west $name
    }
  }
}
edge_ports $west 0 [expr {$south_top + 2.0}] 0.192

# SRAM 7 covers the east edge from 6.72 to 173.32 um, 4.8 um inside it, so the east ports stand
# below it at every second track and their wires reach the readout without crossing the macro.
set east {}
foreach pattern {e_term_in* e_term_out* e_dma_ready e_dma_valid e_dma_last e_dma_data*} {
  set east [concat $east [sorted_ports $pattern]]
}
edge_ports $east $die_width 1.0 0.096

# clock and core reset at the middle of the south edge, between tiles 3 and 4
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$die_width / 2 + 1.0}] 0] -force_to_die_boundary
puts "edge ports: [llength $west] west, [llength $east] east"
