# -----------------------------------------------------------------------------
# settings.tcl  Platform, libraries, layers and corners of the layout
# -----------------------------------------------------------------------------

# =============================================================================
# Platform
# =============================================================================

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]

set design_name   dmrs_jce
set pending_file  signoff/pending
set site_name     asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_L
set macro_master  fakeram_256x128

set tech_lef  [file join $lef_dir asap7_tech_1x_201209.lef]
set cell_lefs [list \
  [file join $lef_dir asap7sc7p5t_28_L_1x_220121a.lef] \
  [file join $lef_dir asap7sc7p5t_28_SL_1x_220121a.lef] \
  [file join $lef_dir $macro_master.lef]]

# =============================================================================
# Corners
# =============================================================================

# Flops and clock buffers are LVT, logic may take SLVT where timing needs it
set cell_vts {LVT SLVT}
set corner_names {slow fast}
set corner_process(slow) SS
set corner_process(fast) FF

proc corner_libraries {corner} {
  global lib_dir cell_vts corner_process macro_master
  set process $corner_process($corner)
  set files {}
  foreach vt $cell_vts {
    lappend files \
      [file join $lib_dir asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz] \
      [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz] \
      [file join $lib_dir asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz] \
      [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz] \
      [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib]
  }
  # The macro has a typical view only, so it serves both corners
  lappend files [file join $lib_dir $macro_master.lib]
  return $files
}

# Cells left to synthesis, or without a layout or a scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* ICG* SDFL*}

# Setup repair resized scan flops into SLVT, so sequential cells stay LVT
lappend dont_use_cells DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL \
  DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
set slvt_share_limit 0.28

# =============================================================================
# Layers
# =============================================================================

# M1 carries the cell pins and the rails, so signal routing starts on M2
set signal_layers   M2-M7
set clock_layers    M4-M7
set power_top_layer M9
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5 M7}

# Resistance of the power layers, which the platform leaves at zero
set power_layer_resistance(M8) 8.4e-3
set power_layer_resistance(M9) 8.9e-3

set extraction_rules [file join $platform_dir rcx_patterns.rules]

# =============================================================================
# Floorplan
# =============================================================================

# Outline fixed at RTL freeze: the placed area of route-7 at 62%, die at 2:1
set die_width            346.68
set die_height           173.34
set core_margin          1.08
set die_aspect           2.0
set core_aspect_band     {1.98 2.02}
set utilization_band     {0.61 0.63}

# Macro row: least channel between facing macros, widened to fill the core
set channel_width        7.5
set macro_halo_x         0.54
set macro_halo_y         0.54

# Neighbouring pairs stand back to back. The supply pins on M4 lie 0.048 um
# inside each macro's edge and are wide metal, which needs 0.072 um to the
# next macro's obstruction, so the pairs stand at least 0.024 um apart
set macro_row_gap        0.024

# Taps
set tap_distance         25.0


# Pins: fraction of the south edge around its centre for the clock pins
set clock_pin_span       0.04

# =============================================================================
# Power grid
# =============================================================================

# Straps of each layer: width, pitch of one net's straps and offset (um), with
# VDD and VSS evenly interleaved. The chip feeds the block from its own M9
# straps over the whole area, so pins run along every M9 strap. At 21.6 um on
# M8 and M9 the routed block dropped 5.3% (kit resistances, default activity),
# most of it along M7 and M8 between their crossings; 5.4 um there, M7 at
# 5.4 um and wider M5 straps (more cuts in each M2 to M5 stack) gave 1.95%.
# M6 had the least free tracks at global route, and M8 runs the same way with
# over five times its width, so M6 keeps every other strap
set power_straps {
  M5  0.216   2.160   0.540
  M6  0.288  10.800   1.350
  M7  0.544   5.400   2.700
  M8  1.600   5.400   1.350
  M9  1.600   5.400   1.350
}
set rail_width           0.018

# Cut pitches of the via arrays onto M7 and M9, by the layer below. The
# default arrays put V6 cuts 34 nm apart, under the deck's spacing, and V8
# arrays fail the sign-off reading of the GDS wires
set power_cut_pitch(M6)  0.078
set power_cut_pitch(M8)  0.114

# Macro supply pins on M4, reached by M5 straps that cross them
set macro_straps {M5 0.120 2.160 0.540}

# Power of each macro in the static IR drop estimate (W)
set macro_power          1.5e-3

# =============================================================================
# Placement
# =============================================================================

set placement_density    0.60

# Channel ends held to a lower density in global placement (depth um, %).
# The macros' write and control pins lie in the top quarter of their edges
# and the read pins at the bottom, so bus registers crowded there and the
# buses over the macros took 185 tracks over the kept capacity on M6. At 50%
# the top kept 7 tracks over beside the address and control pins, at 40% none
set channel_top          {20.0 40}
set channel_bottom       {16.0 40}

# Scan: the last chain holds the configuration clock's flops
set scan_chain_count      16
set core_clock_port       clk
set config_clock_port     cfg_clk

# Shift enable tree: loads of a leaf buffer, and of each buffer above the leaves
set scan_enable_fanout    64
set scan_enable_branching 8
set scan_enable_buffer    BUFx12f_ASAP7_75t_L


# =============================================================================
# Clock tree
# =============================================================================

# The platform's clock wire estimate is three times the resistance of M5,
# which carries the trunks
set clock_wire_layer     M5

# LVT buffers only. The slew aim at the slow corner leaves room under the
# typical limit of 60 ps for what routing adds: an aim of 60 ps reached
# 69 ps on the routed block, 50 ps kept it at 45 ps
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer    BUFx16f_ASAP7_75t_L
set clock_max_slew       50
set clock_max_skew       30

# Each macro's own clock buffer hangs four levels above the leaf nearest its
# pin, which clocks it 25 to 50 ps ahead of its input registers and covers
# most of the 50 ps of hold that its inputs need. At two levels 2,100 macro
# inputs missed hold at the fast corner, at four 134 in route-10. At five
# levels (route-15) the wire from the upper tree net to the buffer beside the
# macro reached 141 ps of transition, over the clock limit of 74 ps
set macro_clock_pin      clk
set macro_clock_buffer   BUFx6f_ASAP7_75t_L
set macro_clock_levels   4

# =============================================================================
# Repair
# =============================================================================

# The kit's delay cells, barred with the other small cells, are let in for
# hold repair alone: the configuration clock's 300 ps of hold uncertainty
# takes far more padding than buffers give at the fast corner (21,698
# buffers still left -193 ps)
set hold_cells           {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent  40

# Hold margins (ps) by stage. Behind the tree the margin covers the spread
# between the estimate and the extracted fast corner. At global route a
# margin of 5 ps took 4,009 buffers to move 112 ends from +0.2 ps, and 0
# still padded ends that meet narrowly, so only misses are repaired there.
# On extracted wires the flow reads register paths as sign-off does (+8.1 ps
# at FF in both on route-11), so the ECO keeps 3 ps there. The port budgets
# count from a register that each session picks near the mean clock arrival,
# over both corners in the flow and at the fast corner alone in sign-off, so
# port paths keep 3 ps more
set hold_margin(repair)        5
set hold_margin(global_route) -0.1
set hold_margin(eco)           3
set hold_margin(ports)         3

# Setup slack (ps) that the repair on global routes aims for. With none it
# aimed for the default share of the period and route-12 kept +8.6 ps there
# and +11.7 ps after routing; 25 ps kept +34.5 ps at global route for no
# more area in a trial
set setup_margin(global_route) 25

# =============================================================================
# Global route
# =============================================================================

# Capacity kept back for the detailed router, most on the pin layers. At 0.50
# on M2 the channel tops took 318 tracks over the kept capacity after nine
# rounds, and with these about 150 after six, all within the free tracks. At
# 0.35 on M2 and 0.30 on M3 single tracks stayed over in the channels' write
# data stretches (route-14, route-16); 0.33 and 0.26 leave none, with no area
# above 93% of what detailed routing can fill
set routing_adjustments {
  M2     0.33
  M3     0.26
  M4-M7  0.25
}

# =============================================================================
# ECO
# =============================================================================

# A register that misses setup from an input port, with this much room (ps)
# on its own outputs, takes its clock one buffer later. The port budget
# counts from the mean clock arrival, and such registers sit on early leaves
set late_clock_buffer    BUFx4_ASAP7_75t_L
set late_clock_room      60

# Rounds of repair on extracted wires, each rerouted and taken back if it loses
set eco_rounds           3

# =============================================================================
# Finish
# =============================================================================

# Each gap takes fill of its neighbours' threshold voltage, decaps first and
# plain fillers for the narrow gaps
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# =============================================================================
# Common steps
# =============================================================================

proc stage_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "environment variable $name is not set"
  }
  return $default
}

# Scan twin of a flop master and whether its output must be inverted
proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return [list SDFH${drive}_$suffix 0]
  }
  if {[regexp {^DFFHQ(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return [list SDFH${drive}_$suffix 1]
  }
  return ""
}

proc is_flop_master {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

proc is_clock_gate_master {master_name} {
  return [regexp {^ICG} $master_name]
}

# Tie cells whose nets lost every load, and those nets; returns the count
proc remove_dead_ties {block} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact {CORE_TIEHIGH CORE_TIELOW} [[$inst getMaster] getType]] < 0} {
      continue
    }
    set nets {}
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      lappend nets $net
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      foreach net $nets {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  return $removed
}

proc read_libraries {} {
  global corner_names
  define_corners {*}$corner_names
  foreach corner $corner_names {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_physical_libraries {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
}

# Derates and uncertainty come with the constraints
proc apply_timing_settings {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
}

# Needs the routing tracks
proc apply_layer_settings {} {
  global platform_dir signal_layers clock_layers power_layer_resistance
  source [file join $platform_dir setRC.tcl]
  foreach layer [array names power_layer_resistance] {
    set_layer_rc -layer $layer -resistance $power_layer_resistance($layer)
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc load_stage_database {} {
  read_libraries
  read_db [stage_env IN_DB]
  read_sdc [stage_env SDC]
  apply_timing_settings
  apply_layer_settings
}

# Behind the tree both modes are loaded at both corners, so that repairs see
# the hold checks of the scan chains too, and port budgets follow the tree.
# The port budgets count from a register near the mean clock arrival, picked
# when the constraints are read, so the parasitics come first: read before
# them, route-11 picked a register 3.4 ps later than sign-off did, and a
# register port input met hold in the flow by 3.5 ps more than at sign-off
proc load_clocked_database {parasitics} {
  global corner_names scene_names
  read_libraries
  read_db [stage_env IN_DB]
  apply_layer_settings
  uplevel #0 $parasitics
  set ::clock_tree_built 1
  set shift_sdc [string map {_func.sdc _shift.sdc} [stage_env SDC]]
  read_sdc -mode func [stage_env SDC]
  read_sdc -mode shift $shift_sdc
  foreach corner $corner_names {
    define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
  }
  set scene_names [concat $corner_names [lmap corner $corner_names {string cat shift_ $corner}]]
  apply_timing_settings
}

proc report_scene_slack {} {
  global scene_names
  foreach scene $scene_names {
    puts "== $scene"
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
  }
}

# Worst slack of a scene (ps), setup with max and hold with min
proc scene_worst_slack {scene kind} {
  set paths [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# The delay cells serve hold repair alone, and are barred again after it
proc with_hold_cells {script} {
  global hold_cells
  unset_dont_use $hold_cells
  catch {uplevel 1 $script} message options
  set_dont_use $hold_cells
  return -options $options $message
}

proc apply_routing_adjustments {} {
  global routing_adjustments
  foreach {layers share} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $share
  }
}

proc macro_instances {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Static IR drop at the slow corner, fed over the M9 pins, default activity
proc report_ir_drop {block report} {
  global macro_power
  foreach inst [macro_instances $block] {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power -corner slow
  }
  sta::redirect_file_begin $report
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -source_type FULL
  }
  sta::redirect_file_end
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_port_memo
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[info exists clock_port_memo($name)]} {
    return $clock_port_memo($name)
  }
  set result ""
  set ports [$net getBTerms]
  if {[llength $ports] > 0} {
    set result [[lindex $ports 0] getName]
  } else {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      set inst  [$driver getInst]
      set clock [$inst findITerm CLK]
      set inputs [signal_inputs $inst]
      if {$clock ne "NULL" && [[$driver getMTerm] getName] eq "GCLK"} {
        set result [clock_port [$clock getNet]]
      } elseif {[llength $inputs] == 1} {
        set result [clock_port [[lindex $inputs 0] getNet]]
      }
    }
  }
  set clock_port_memo($name) $result
  return $result
}

# A first synchronizer stage samples a port or another clock's flop directly
proc samples_other_domain {inst domain} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[is_flop_master [[$source getMaster] getName]]} {
      return [expr {[clock_port [[$source findITerm CLK] getNet]] ne $domain}]
    }
    set inputs [signal_inputs $source]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc save_stage_database {} {
  write_db [stage_env OUT_DB]
  if {[info exists ::env(OUT_DEF)] && $::env(OUT_DEF) ne ""} {
    write_def $::env(OUT_DEF)
  }
}

# Whether the pending list of sign-off names a miss, as NAME:CHECK or
# NAME:CHECK:ITEM with * allowed in NAME and ITEM
proc pending_lists {check item} {
  global design_name pending_file
  if {![file exists $pending_file]} {
    return 0
  }
  set handle [open $pending_file]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {![regexp {^([^:\s]+):([^:\s]+)(?::(\S+))?} $line -> name listed_check listed_item]} {
      continue
    }
    if {![string match $name $design_name] || $listed_check ne $check} {
      continue
    }
    if {$listed_item eq "" || [string match $listed_item $item]} {
      return 1
    }
  }
  return 0
}

# Misses are entries of check, item and figure. Each goes into the report,
# and one that the pending list leaves out stops the stage
proc gate_misses {misses report_path} {
  set report [open $report_path w]
  set open_misses {}
  foreach miss $misses {
    lassign $miss check item figure
    if {[pending_lists $check $item]} {
      puts $report [format "%-8s %-36s %s" pending $check:$item $figure]
    } else {
      puts $report [format "%-8s %-36s %s" miss $check:$item $figure]
      lappend open_misses "$check:$item ($figure)"
    }
  }
  if {[llength $misses] == 0} {
    puts $report "no misses"
  }
  close $report
  if {[llength $open_misses] > 0} {
    error "[llength $open_misses] misses not listed as pending: [join [lrange $open_misses 0 9] {; }]"
  }
}

proc report_file {name} {
  set folder [stage_env REPORTS]
  file mkdir $folder
  return [file join $folder $name]
}

# Steps in the layout tool's own commands
source [stage_env LAYOUT_PROCS]

set_thread_count [stage_env THREADS 4]
