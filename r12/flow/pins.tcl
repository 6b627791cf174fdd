# -----------------------------------------------------------------------------
# pins.tcl  Ports where the abstract of release 1.0 has them
# -----------------------------------------------------------------------------

# Release 1.2 keeps every signal pin of the committed abstract, which the
# copy of the sources carries as flow/abstract.lef. The pin placer would
# follow the new netlist and move them
set abstract [file join $flow_dir abstract.lef]
set handle [open $abstract]
set lines [split [read $handle] \n]
close $handle

# Signal pins: name, layer and rectangle
set pins {}
set name ""
set layer ""
set power 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set name [lindex $words 1]
      set power 0
    }
    USE {
      set power [expr {[lindex $words 1] in {POWER GROUND}}]
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$name ne "" && !$power} {
        lappend pins [list $name $layer {*}[lrange $words 1 4]]
      }
    }
    END {
      if {[lindex $words 1] eq $name} {
        set name ""
      }
    }
  }
}

set port_count 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr port_count
  }
}
if {[llength $pins] != $port_count} {
  error "$abstract gives [llength $pins] signal pins for $port_count signal ports"
}

foreach pin $pins {
  lassign $pin name layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# The pin placer of release 1.0 leaves its pins PLACED
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "FIRM"} {
      $bpin setPlacementStatus PLACED
    }
  }
}
puts "pins placed from $abstract: [llength $pins] of $port_count ports"
