set level $::env(VIEWS_LEVEL)
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_DIR)/${level}_$mode.sdc

source $::env(VIEWS_SETUP)
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Port budgets count from the registers' mean clock arrival, which the constraints find only on a
# built tree. Written out, they name the register that stands for the mean, and no helper remains.
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set written $out.written
write_sdc -digits 4 $written

# The chip's clock tree drives the clock ports, so their driving cell is left out. The other ports
# keep theirs without the library's name, so that the file serves with the library of any corner.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set source [open $written]
set lines [split [string trimright [read $source] \n] \n]
close $source
set copy [open $out w]
set dropped 0
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{(.+)\}\]$} $line -> ports]} {
    if {[llength $ports] != 1} {
      error "$level $mode: a driving cell for several ports at once: $line"
    }
    if {$ports in $clock_ports} {
      incr dropped
      continue
    }
    regsub { -library \S+} $line {} line
  }
  puts $copy $line
}
close $copy
file delete $written
if {!$dropped} {
  error "$level $mode: no driving cell on the clock ports [join $clock_ports {, }] to leave out"
}
puts "$level $mode: $dropped driving cell lines of the clock ports left out"
