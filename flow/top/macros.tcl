# Moves a macro by less than half a pitch so that the given pin's centre lies on an M5 track
# in x and an M4 track in y, which puts every pin of a regular pin plan on its tracks.
proc align_to_tracks {inst pin_name} {
  set block [ord::get_db_block]
  set box [[$inst findITerm $pin_name] getBBox]
  set shift {}
  foreach {layer axis low high} {M5 X xMin xMax M4 Y yMin yMax} {
    set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGrid$axis]
    set step [expr {[lindex $grid 1] - [lindex $grid 0]}]
    set offset [expr {([lindex $grid 0] - ([$box $low] + [$box $high]) / 2) % $step}]
    if {2 * $offset > $step} {
      set offset [expr {$offset - $step}]
    }
    lappend shift $offset
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [lindex $shift 0]}] [expr {$y + [lindex $shift 1]}]
}

# tiles, by the column of the array ports that they take
set tile_master [$db findMaster qdc_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set tile_y [expr {$die_height - $strip - $tile_height}]
set tiles {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} {
    continue
  }
  set port [lindex [[[$inst findITerm {n_sb_valid[0]}] getNet] getBTerms] 0]
  regexp {\[(\d+)\]} [$port getName] -> lane
  set column [expr {$lane / 4}]
  dict set tiles $column $inst
  $inst setOrient R0
  $inst setLocation [dbu [expr {$column * $pitch + ($pitch - $tile_width) / 2}]] [dbu $tile_y]
  align_to_tracks $inst core_clk
  $inst setPlacementStatus FIRM
}
if {[dict size $tiles] != $columns} {
  error "found [dict size $tiles] tiles for $columns columns"
}

# SRAM band: two rows along the south strip, turned so that the pin edges face each other
# across the channel. Even columns take the upper row and odd columns the lower.
set ram_master [$db findMaster fakeram7_2048x39]
set ram_long [microns [$ram_master getHeight]]
set ram_short [microns [$ram_master getWidth]]
set row_y(lower) $strip
set row_y(upper) [expr {$strip + $ram_short + $channel}]
set facing(lower) up
set facing(upper) down
set rams {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $ram_master} {
    continue
  }
  # column by the generate index in the instance name
  regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> column
  dict set rams $column $inst
  set row [expr {$column % 2 == 0 ? "upper" : "lower"}]
  set centre [expr {($column + 0.5) * $pitch}]
  set left [expr {max([microns [$core xMin]], min($centre - $ram_long / 2, [microns [$core xMax]] - $ram_long))}]
  foreach orientation {R90 R270} {
    $inst setOrient $orientation
    $inst setLocation [dbu $left] [dbu $row_y($row)]
    set box [$inst getBBox]
    set pin [[$inst findITerm clk] getBBox]
    set pins_up [expr {[$pin yMin] > ([$box yMin] + [$box yMax]) / 2}]
    if {$pins_up == ($facing($row) eq "up")} {
      break
    }
  }
  align_to_tracks $inst clk
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set ram_left($column) [microns [$box xMin]]
  puts [format "column %d SRAM: %s row, %s, x %.3f to %.3f, %.2f um off its column centre" $column $row \
    $orientation [microns [$box xMin]] [microns [$box xMax]] [expr {$left + $ram_long / 2 - $centre}]]
}
if {[dict size $rams] != $columns} {
  error "found [dict size $rams] SRAMs for $columns columns"
}

# Band fit: macros of one row stand two pitches apart, and all eight in one row would overlap.
set row_gap [expr {2 * $pitch - $ram_long}]
puts [format "band: SRAM %.2f um long on a %.1f um column pitch, so one row of eight would overlap by %.2f um" \
  $ram_long $pitch [expr {$ram_long - $pitch}]]
foreach row {upper lower} first {0 1} {
  set spacing {}
  for {set column [expr {$first + 2}]} {$column < $columns} {incr column 2} {
    lappend spacing [format %.2f [expr {$ram_left($column) - $ram_left([expr {$column - 2}]) - $ram_long}]]
  }
  puts "band: $row row gaps between neighbours $spacing um (unclamped [format %.2f $row_gap] um)"
}
puts [format "band: %.2f um tall from y = %.2f, tiles from y = %.2f" \
  [expr {2 * $ram_short + $channel}] $strip $tile_y]
if {$tile_y < $row_y(upper) + $ram_short} {
  error [format "tiles %.2f um tall leave no room for the band" $tile_height]
}
