# -----------------------------------------------------------------------------
# clock_figures.tcl  Clock insertion, skew and tree slew check
# -----------------------------------------------------------------------------

source flow/settings.tcl

set process [stage_env PROCESS]
set mode    [stage_env MODE]
set report  [stage_env REPORT]
file mkdir [file dirname $report]

# =============================================================================
# Design, one corner and one mode
# =============================================================================

set corner ""
foreach name [array names corner_process] {
  if {$corner_process($name) eq $process} {
    set corner $name
  }
}
if {$corner eq ""} {
  error "no corner of process $process"
}
set corner_names [list $corner]
read_libraries
read_db [stage_env IN_DB]
apply_layer_settings
extract_routed_parasitics
set ::clock_tree_built 1
read_sdc [string map [list _func.sdc _$mode.sdc] [stage_env SDC]]
set_propagated_clock [all_clocks]

# A tightened limit on the clock network, for trying the check on a bad input
if {[info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) ne ""} {
  set_max_transition -clock_path $::env(CLOCK_SLEW_LIMIT) [all_clocks]
}

set block [ord::get_db_block]

# =============================================================================
# Tree pins
# =============================================================================

proc pin_kind {inst pin_name} {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[is_clock_gate_master $master_name]} {
    return [expr {$pin_name eq "CLK" ? "gate" : "gate_other"}]
  }
  if {[is_flop_master $master_name] || [regexp {^(DHL|DLL)} $master_name]} {
    return register
  }
  if {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
    return buffer
  }
  return other
}

# Walks each clock from its port through buffers, inverters and clock gates,
# and lists every pin on the way with its kind; a gate's enable is no tree pin
proc tree_pins {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on clock port $port_name"
  }
  set pins [list [list $port_name port]]
  set queue [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin_name [[$iterm getMTerm] getName]
      set kind [pin_kind $inst $pin_name]
      set full_name [$inst getName]/$pin_name
      if {[$iterm isOutputSignal]} {
        lappend pins [list $full_name driver]
        continue
      }
      if {$kind eq "gate_other"} {
        continue
      }
      lappend pins [list $full_name $kind]
      if {$kind in {buffer gate}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list $pins [dict keys $seen]]
}

proc sta_pin {name} {
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc sta_net {name} {
  return [get_nets [string map {[ \\[ ] \\]} $name]]
}

# =============================================================================
# Insertion and skew of clk
# =============================================================================

proc sink_latencies {pins kinds} {
  set found {}
  foreach entry $pins {
    lassign $entry name kind
    if {$kind ni $kinds} {
      continue
    }
    set pin [sta_pin $name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6} {
      error "no clock arrival at $name"
    }
    lappend found [list $name $kind $early $late]
  }
  return $found
}

lassign [tree_pins $block $core_clock_port] core_pins core_nets
set latency(register) {}
set latency(macro) {}
foreach entry [sink_latencies $core_pins {register macro}] {
  lassign $entry name kind early late
  lappend latency($kind) [list $name $early $late]
}

proc latency_figures {entries} {
  set early_values [lmap entry $entries {lindex $entry 1}]
  set late_values [lmap entry $entries {lindex $entry 2}]
  set mean [expr {([tcl::mathop::+ {*}$early_values] + [tcl::mathop::+ {*}$late_values]) \
                  / (2.0 * [llength $entries])}]
  set sorted [lsort -real -index 2 $entries]
  return [dict create \
    count [llength $entries] \
    earliest [tcl::mathfunc::min {*}$early_values] \
    latest [tcl::mathfunc::max {*}$late_values] \
    mean $mean \
    skew [expr {[tcl::mathfunc::max {*}$late_values] - [tcl::mathfunc::min {*}$late_values]}] \
    first [lindex $sorted 0 0] \
    last [lindex $sorted end 0]]
}

# =============================================================================
# Slew on every tree pin
# =============================================================================

lassign [tree_pins $block $config_clock_port] config_pins config_nets
set latency(config) {}
foreach entry [sink_latencies $config_pins {register}] {
  lassign $entry name kind early late
  lappend latency(config) [list $name $early $late]
}
set all_pins [concat $core_pins $config_pins]

set worst [dict create]
foreach entry $all_pins {
  lassign $entry name kind
  if {$kind eq "port"} {
    set slew [get_property [get_ports $name] slew_max]
  } else {
    set slew [get_property [sta_pin $name] slew_max]
  }
  if {$slew eq ""} {
    error "no slew at $name"
  }
  if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 1]} {
    dict set worst $kind [list $name $slew]
  }
}

# The timer's own table gives each pin with a limit, Liberty's or the SDC's
set limited 0
set tightest ""
set violations {}
foreach net_name [concat $core_nets $config_nets] {
  with_output_to_variable table {
    report_check_types -max_slew -net [sta_net $net_name] -max_count 100000 -digits 2
  }
  foreach line [split $table \n] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} \
          $line -> pin limit slew slack verdict]} {
      continue
    }
    incr limited
    if {$tightest eq "" || $limit < $tightest} {
      set tightest $limit
    }
    if {$verdict eq "VIOLATED"} {
      lappend violations [list $pin $slew $limit]
    }
  }
}

# =============================================================================
# Report
# =============================================================================

set handle [open $report w]
puts $handle "corner $process ($corner), mode $mode, extracted wires, 5% OCV"
puts $handle ""
puts $handle "Insertion delay of clk at its registers and macros, and of cfg_clk at its"
puts $handle "registers (ps), from the early and late rising arrival at each sink; the"
puts $handle "skew is the spread of the late arrivals"
puts $handle [format "%-10s %6s %9s %9s %9s %9s" sinks count earliest mean latest skew]
foreach kind {register macro config} {
  if {[llength $latency($kind)] == 0} {
    error "no $kind clock pins"
  }
  set figures($kind) [latency_figures $latency($kind)]
  dict with figures($kind) {
    puts $handle [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f" $kind $count $earliest $mean $latest $skew]
  }
}
puts $handle [format "macro mean against register mean: %+.1f ps" \
  [expr {[dict get $figures(macro) mean] - [dict get $figures(register) mean]}]]
puts $handle "least late arrival at [dict get $figures(register) first]"
puts $handle "most late arrival at [dict get $figures(register) last]"
puts $handle ""
# The timer's skew counts the clock gates' own checks as well
with_output_to_variable skew_text {report_clock_skew -clocks clk -digits 1}
puts $handle "Timer's skew between launch and capture, gate checks included"
puts $handle $skew_text

puts $handle "Clock tree slew (ps), worst rise or fall at each kind of pin"
puts $handle [format "%-10s %6s %9s  %s" pins count worst pin]
foreach kind {port driver buffer gate register macro other} {
  set count [llength [lsearch -all -index 1 $all_pins $kind]]
  if {$count == 0} {
    continue
  }
  lassign [dict get $worst $kind] name slew
  puts $handle [format "%-10s %6d %9.1f  %s" $kind $count $slew $name]
}
puts $handle ""
puts $handle "pins with a limit $limited, tightest limit $tightest ps, over the limit [llength $violations]"
foreach violation [lsort -real -decreasing -index 1 $violations] {
  puts $handle [format "  %-60s slew %7.2f limit %7.2f" {*}$violation]
}
close $handle

set core_figures $figures(register)
puts [format "CLOCK %s %s insertion %.1f to %.1f ps, register skew %.1f ps, macro skew %.1f ps, cfg_clk insertion %.1f to %.1f ps, worst tree slew %.1f ps, %d over the limit" \
  $process $mode [dict get $core_figures earliest] [dict get $core_figures latest] \
  [dict get $core_figures skew] [dict get $figures(macro) skew] \
  [dict get $figures(config) earliest] [dict get $figures(config) latest] \
  [tcl::mathfunc::max {*}[lmap {kind item} $worst {lindex $item 1}]] [llength $violations]]
if {$limited == 0} {
  error "no clock tree pin carries a slew limit"
}
if {[llength $violations] > 0} {
  error "[llength $violations] clock tree pins over their slew limit, see $report"
}
