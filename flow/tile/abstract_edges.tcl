# usage: tclsh flow/tile/abstract_edges.tcl ROUTED_LEF OUT_LEF
# The layout tool's abstract draws the M5 obstruction along the long edges over the edge pins and up
# to 5 nm from them, so every top wire that lands on such a pin shorts it or breaks the spacing. The
# tile's only M5 metal within 0.25 um of those edges is the pins' own stubs, so the hand-off abstract
# leaves the M5 obstruction out of that band. The pins, the size and the other layers are unchanged,
# and the tile's GDS keeps its true metal.
lassign $argv tile_lef out_lef
set edge_band 0.25

set source [open $tile_lef]
set lines [split [string trimright [read $source] \n] \n]
close $source

set height 0.0
set copy [open $out_lef w]
set in_obs 0
set layer ""
set dropped 0
foreach line $lines {
  regexp {^\s*SIZE\s+[0-9.]+\s+BY\s+([0-9.]+)} $line -> height
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$in_obs && $layer eq "M5" && [regexp {RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)} $line -> y0 y1]
            && ($y1 <= $edge_band || $y0 >= $height - $edge_band)} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $copy
puts "tile abstract: $dropped M5 obstruction rectangles left out along the long edges"
