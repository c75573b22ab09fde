# usage: tclsh flow/top/sram_abstract.tcl KIT_LEF OUT_LEF TRIM
# The kit's abstract draws its M1 to M4 obstruction over the pins and runs its M4 supply shapes to
# 0.048 um from the pin edge. Turned on its side the macro is reached from above only, and every
# via onto a pin then shorts the obstruction, so this copy stops both short of the pin edge.
lassign $argv kit_lef out_lef trim

set source [open $kit_lef]
set text [read $source]
close $source

set copy [open $out_lef w]
foreach line [split [string trimright $text \n] \n] {
  if {[regexp {^(\s*RECT )([0-9.]+)( [0-9.]+ [0-9.]+ [0-9.]+ ;)$} $line -> head left tail]
      && $left < $trim && ![regexp {RECT 0\.000 [0-9.]+ 0\.024 } $line]} {
    set line [format "%s%.3f%s" $head $trim $tail]
  }
  puts $copy $line
}
close $copy
