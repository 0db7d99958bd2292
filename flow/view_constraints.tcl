# A timing view is written from the func SDC without set_driving_cell, because the model would
# otherwise count the driver of the clock port into every arc.
proc copy_without_drivers {source target} {
  set lines {}
  foreach line [split [read [set in [open $source]]] \n] {
    if {[regexp {^\s*set_driving_cell} $line]} continue
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
      set copy [file rootname $target]_[file tail $inner]
      copy_without_drivers $inner $copy
      set line "source $copy"
    }
    lappend lines $line
  }
  close $in
  set out [open $target w]
  puts $out [join $lines \n]
  close $out
}
