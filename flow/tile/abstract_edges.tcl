# usage: tclsh flow/tile/abstract_edges.tcl ROUTED_LEF OUT_LEF
# The layout tool's abstract draws the M5 obstruction along the long edges over the edge pins and up
# to 5 nm from them, so every top wire that lands on such a pin shorts it or breaks the spacing. The
# tile's only M5 metal within 0.25 um of those edges is the pins' own stubs, which end 0.108 um from
# the edge, 24 nm beyond the pins. The hand-off abstract leaves the tool's M5 obstruction out of that
# band and draws one of its own over the band's inner part, from 0.13 um on, along the whole edge:
# the pins are free to reach, and no top wire runs on M5 beside the stubs, which the abstract does
# not show (one did, at two M5.S.2 markers, when the whole band was free). The pins, the size and the
# other layers are unchanged, and the tile's GDS keeps its true metal.
lassign $argv tile_lef out_lef
set edge_band 0.25
set edge_clear 0.13

set source [open $tile_lef]
set lines [split [string trimright [read $source] \n] \n]
close $source

set width 0.0
set height 0.0
set drawn 0
set copy [open $out_lef w]
set in_obs 0
set layer ""
set dropped 0
foreach line $lines {
  regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^(\s*)LAYER\s+(\S+)} $line -> indent layer]} {
    if {$layer eq "M5" && !$drawn} {
      puts $copy $line
      foreach {y0 y1} [list $edge_clear $edge_band [expr {$height - $edge_band}] [expr {$height - $edge_clear}]] {
        puts $copy [format "%s  RECT  0 %.3f %s %.3f ;" $indent $y0 $width $y1]
      }
      set drawn 1
      continue
    }
  } elseif {$in_obs && $layer eq "M5" && [regexp {RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)} $line -> y0 y1]
            && ($y1 <= $edge_band || $y0 >= $height - $edge_band)} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $copy
if {!$drawn} {
  error "tile abstract: no M5 obstruction in $tile_lef to hold the edge band"
}
puts "tile abstract: $dropped M5 obstruction rectangles left out along the long edges, the band held from $edge_clear um"
