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

# Each column holds its tile, a 10 um channel, its SRAM and a 9.67 um channel to the next tile.
set tile_offset 4.835
set channel 10.0

# tiles, by the column of the array ports that they take, centred in height
set tile_master [$db findMaster qdc_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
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
  $inst setLocation [dbu [expr {$column * $pitch + $tile_offset}]] [dbu [expr {($die_height - $tile_height) / 2}]]
  align_to_tracks $inst core_clk
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set tile_left($column) [microns [$box xMin]]
  set tile_right($column) [microns [$box xMax]]
  set tile_y [microns [$box yMin]]
}
if {[dict size $tiles] != $columns} {
  error "found [dict size $tiles] tiles for $columns columns"
}

# SRAMs upright (R0), pin edge to the west facing their own tile across the channel, centred in height
set ram_master [$db findMaster fakeram7_2048x39]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set rams {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $ram_master} {
    continue
  }
  # column by the generate index in the instance name
  regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> column
  dict set rams $column $inst
  $inst setOrient R0
  $inst setLocation [dbu [expr {$column * $pitch + $tile_offset + $tile_width + $channel}]] \
    [dbu [expr {($die_height - $ram_height) / 2}]]
  align_to_tracks $inst clk
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set ram_left($column) [microns [$box xMin]]
  set ram_right($column) [microns [$box xMax]]
  set ram_y [microns [$box yMin]]
}
if {[dict size $rams] != $columns} {
  error "found [dict size $rams] SRAMs for $columns columns"
}

for {set column 0} {$column < $columns} {incr column} {
  set next [expr {$column + 1 < $columns ? $tile_left([expr {$column + 1}]) : $die_width}]
  puts [format "column %d: tile x %.3f to %.3f, SRAM x %.3f to %.3f, channels %.3f and %.3f um" $column \
    $tile_left($column) $tile_right($column) $ram_left($column) $ram_right($column) \
    [expr {$ram_left($column) - $tile_right($column)}] [expr {$next - $ram_right($column)}]]
}
puts [format "tiles y %.3f to %.3f, SRAMs y %.3f to %.3f, bands %.2f um below and %.2f um above the tiles" \
  $tile_y [expr {$tile_y + $tile_height}] $ram_y [expr {$ram_y + $ram_height}] \
  [expr {$tile_y - $strip}] [expr {$die_height - $strip - $tile_y - $tile_height}]]
