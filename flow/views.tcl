# -----------------------------------------------------------------------------
# views.tcl  Hand-off views of the final database
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

set view     [stage_env VIEW]
set in_db    [stage_env IN_DB]
set out_base [stage_env OUT_BASE]
file mkdir [file dirname $out_base]

# Each view that carries timing is written in a session with one corner and
# one mode loaded. With several corners loaded, the fast view took the slow
# clock-to-output and would hide hold misses at the chip level. The wires are
# extracted before the constraints are read, so the port budgets count from
# the mean clock arrival on extracted wires
proc load_corner {corner sdc} {
  global corner_names
  set corner_names [list $corner]
  read_libraries
  read_db [stage_env IN_DB]
  apply_layer_settings
  extract_routed_parasitics
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  apply_timing_settings
}

# Copy of a mode's constraints whose common part has no set_driving_cell
# line: the timing model counted the port driver into every arc
proc driverless_constraints {mode_sdc folder} {
  set common_sdc [file join [file dirname $mode_sdc] dmrs_jce_common.sdc]
  set handle [open $common_sdc]
  set common_lines [split [read $handle] \n]
  close $handle
  set common_copy [file join $folder [file tail $common_sdc]]
  set handle [open $common_copy w]
  puts $handle [join [lsearch -all -inline -not -regexp $common_lines {^\s*set_driving_cell\s}] \n]
  close $handle

  set handle [open $mode_sdc]
  set mode_text [read $handle]
  close $handle
  set mode_copy [file join $folder [file tail $mode_sdc]]
  set handle [open $mode_copy w]
  puts -nonewline $handle [string map [list "source $common_sdc" "source $common_copy"] $mode_text]
  close $handle
  return $mode_copy
}

switch -- $view {
  layout {
    # =========================================================================
    # Abstract and netlist
    # =========================================================================

    read_db $in_db
    write_abstract_lef -bloat_occupied_layers $out_base.lef
    write_verilog $out_base.v
  }

  corner {
    # =========================================================================
    # Liberty and parasitics of one corner, functional mode
    # =========================================================================

    set process [stage_env PROCESS]
    set corner ""
    foreach name [array names corner_process] {
      if {$corner_process($name) eq $process} {
        set corner $name
      }
    }
    if {$corner eq ""} {
      error "no corner of process $process"
    }
    set work_dir [file join [file dirname $out_base] work_$process]
    file mkdir $work_dir
    load_corner $corner [driverless_constraints [stage_env SDC] $work_dir]

    write_spef ${out_base}_$process.spef
    write_timing_model -corner $corner -library_name ${design_name}_$process \
      -cell_name $design_name ${out_base}_$process.lib
    report_checks -path_delay max -format slack_only
    report_checks -path_delay min -format slack_only
  }

  mode {
    # =========================================================================
    # Constraints of one mode, written as the slow corner reads them
    # =========================================================================

    set mode [stage_env MODE]
    set mode_sdc [string map [list _func.sdc _$mode.sdc] [stage_env SDC]]
    load_corner slow $mode_sdc
    write_sdc -digits 4 ${out_base}_$mode.sdc
  }

  default {
    error "unknown view $view"
  }
}
