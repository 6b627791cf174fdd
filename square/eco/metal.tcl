# -----------------------------------------------------------------------------
# metal.tcl  Revision 1.3 in metal on the spare cells
# -----------------------------------------------------------------------------

source flow/settings.tcl

# =============================================================================
# Design, modes and corners
# =============================================================================

load_clocked_database extract_routed_parasitics

set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

sta::redirect_file_begin [report_file metal_before.txt]
report_scene_slack
report_tns -digits 1
report_tns -min -digits 1
sta::redirect_file_end

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# =============================================================================
# Change
# =============================================================================

# Gates (net, spare kind, input pins and nets) and moved inputs (cell, its
# kind, pin, net before, net after), as the change file lists them
set gates {}
set moves {}
set change_file [open [stage_env CHANGE]]
foreach line [split [read $change_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    gate {
      lappend gates [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 end]
    }
    move {
      if {[llength $fields] != 6} {
        error "change line not read: $line"
      }
      lappend moves {*}[lrange $fields 1 end]
    }
    default {
      error "change line not read: $line"
    }
  }
}
close $change_file
if {[llength $gates] == 0 || [llength $moves] == 0} {
  error "no gates or no moves in [stage_env CHANGE]"
}

# The start netlist must be the one that the change was worked out on
foreach {name kind pin before after} $moves {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match ${kind}_ASAP7_75t_* [[$inst getMaster] getName]]} {
    error "$name is not a $kind of the start database"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || [$net getName] ne $before} {
    error "$name/$pin is not on $before"
  }
}
set new_nets {}
foreach {net kind pins} $gates {
  lappend new_nets $net
}
foreach {net kind pins} $gates {
  foreach {pin source} $pins {
    if {$source ni $new_nets && [$block findNet $source] eq "NULL"} {
      error "no net $source for $net"
    }
  }
}

# Free spares: every input on its cluster's tie net and the output open
proc free_spares {block kind} {
  global spare_prefix
  set spares {}
  foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}${kind}_(\\d+)_\\d+\$" [$inst getName] -> cluster]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        set free [expr {$free && $net eq "NULL"}]
      } elseif {[$iterm isInputSignal]} {
        set free [expr {$free && $net ne "NULL" && [$net getName] eq "${spare_prefix}low_$cluster"}]
      }
    }
    if {$free} {
      lappend spares $inst
    }
  }
  return $spares
}

# Centre of the pins that a new gate will connect, its inputs' drivers and
# the cells that its net will feed
proc gate_anchor {block net_name pins moves} {
  set points {}
  foreach {pin source} $pins {
    set net [$block findNet $source]
    if {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver ne "NULL"} {
        lappend points [inst_centre [$driver getInst]]
      }
    }
  }
  foreach {name kind pin before after} $moves {
    if {$after eq $net_name} {
      lappend points [inst_centre [$block findInst $name]]
    }
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Nets whose wires no longer fit their pins: reset by the router
set touched_nets [dict create]
proc touch {net} {
  global touched_nets
  if {$net ne "NULL"} {
    dict set touched_nets [$net getName] $net
  }
}

# Global routes of the start database, so that the edits are routed
# incrementally against its congestion
apply_routing_adjustments
global_route -congestion_report_file [report_file metal_route_congestion.rpt]
global_route -start_incremental

# New nets first, so that a gate can feed another
foreach name $new_nets {
  odb::dbNet_create $block $name
}

set taken {}
foreach {net_name kind pins} $gates {
  lassign [gate_anchor $block $net_name $pins $moves] anchor_x anchor_y
  set best "NULL"
  set best_distance 1e30
  foreach spare [free_spares $block $kind] {
    if {[$spare getName] in [lmap entry $taken {lindex $entry 1}]} {
      continue
    }
    lassign [inst_centre $spare] x y
    set distance [expr {hypot($x - $anchor_x, $y - $anchor_y)}]
    if {$distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no free spare $kind for $net_name"
  }
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      $iterm connect [$block findNet $net_name]
      touch [$iterm getNet]
    } elseif {[dict exists $pins $pin]} {
      touch [$iterm getNet]
      $iterm disconnect
      $iterm connect [$block findNet [dict get $pins $pin]]
      touch [$iterm getNet]
    } else {
      error "$kind of $net_name leaves input $pin of [$best getName] unassigned"
    }
  }
  lappend taken [list $net_name [$best getName] $kind [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]]
}

foreach {name kind pin before after} $moves {
  set iterm [[$block findInst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [$block findNet $after]
  touch [$iterm getNet]
}

# Only the touched nets lose their wires; the router keeps every other one
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file [report_file metal_route_congestion_final.rpt]

detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc [report_file metal_route_drc.rpt] \
  -verbose 1

set wiring_faults [wiring_faults]
drt::check_drc -output_file [report_file metal_drc.rpt]
set drc_file [open [report_file metal_drc.rpt]]
set drc_count [regexp -all {violation type} [read $drc_file]]
close $drc_file

# =============================================================================
# Reports
# =============================================================================

# Cells that the change added, removed, swapped or moved, which a change in
# metal must leave at none
set added 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $name
  }
}
set removed [expr {[dict size $start_cells] + $added - [llength [$block getInsts]]}]

extract_routed_parasitics
sta::redirect_file_begin [report_file metal_timing.txt]
puts "cells added $added, removed $removed, changed or moved [llength $changed]"
puts "touched nets [dict size $touched_nets]"
puts "wiring faults $wiring_faults"
puts "router violations $drc_count"
puts "spare cells taken (net, cell, kind, distance um)"
foreach entry $taken {
  puts "  [join $entry {  }]"
}
report_scene_slack
report_tns -digits 1
report_tns -min -digits 1
foreach net_name $new_nets {
  report_checks -path_delay max -through [get_nets $net_name] -digits 1
  report_checks -path_delay min -through [get_nets $net_name] -digits 1
}
sta::redirect_file_end

report_ir_drop $block [report_file metal_ir_drop.txt]

# A change in metal that added, removed or moved a cell, or left an open,
# a short or a router marker, writes no database
if {$added || $removed || [llength $changed] || $wiring_faults || $drc_count} {
  error "change in metal: $added cells added, $removed removed, [llength $changed] changed, $wiring_faults wiring faults, $drc_count router violations"
}

# =============================================================================
# Final database, DEF and GDS
# =============================================================================

set out_db [stage_env OUT_DB]
write_db $out_db
write_def [stage_env OUT_DEF]

set gds_dir  [file join $platform_dir gds]
set cell_gds [lmap vt $cell_gds_flavours {file join $gds_dir asap7sc7p5t_28_${vt}_220121a.gds}]
write_merged_gds [file join $platform_dir KLayout asap7.lyt] $cell_gds $macro_master \
  [file rootname $out_db].gds

write_verilog [file rootname $out_db].v
