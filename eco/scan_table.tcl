# -----------------------------------------------------------------------------
# scan_table.tcl  Scan connections of the start database
# -----------------------------------------------------------------------------

source flow/settings.tcl

read_physical_libraries
read_db [stage_env IN_DB]
set block [ord::get_db_block]

# Source of a net back through buffers, inverters and delay cells: a port,
# a register or another cell, with the number of inversions on the way
proc net_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list port [$port getName] $inverted]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list none [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_flop_master $master]} {
      return [list flop [$inst getName] $inverted]
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1 || ![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return [list cell [$inst getName] $inverted]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {1 - $inverted}]
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "net [$net getName] is deeper than 64 cells"
}

set table [open [stage_env OUT_TABLE] w]
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set scan_input  [net_source [[$inst findITerm SI] getNet]]
    set scan_enable [net_source [[$inst findITerm SE] getNet]]
    if {[lindex $scan_input 0] ni {flop port} || [lindex $scan_enable 0] ne "port"} {
      error "scan flop [$inst getName] has scan input $scan_input and enable $scan_enable"
    }
    puts $table [join [list flop [$inst getName] $master {*}$scan_input {*}$scan_enable] \t]
    incr flops
  } elseif {[is_clock_gate_master $master]} {
    set scan_enable [net_source [[$inst findITerm SE] getNet]]
    puts $table [join [list icg [$inst getName] $master {*}$scan_enable] \t]
  }
}
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    set source [net_source [$port getNet]]
    if {[lindex $source 0] ne "flop"} {
      error "[$port getName] is driven by $source"
    }
    puts $table [join [list out [$port getName] - {*}$source] \t]
  }
}
close $table
puts "scan table: $flops scan flops"
