# ---------------------------------------------------------------------------
# synth.tcl  Synthesis of dmrs_jce at the slow corner
# ---------------------------------------------------------------------------

lassign $argv source_list constraints out_dir
set threads $env(SYNTH_THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The list of tools/tools.mk: LVT flops and clock gates first, LVT and SLVT
# logic, the macro's view last
foreach library $env(SYNTH_LIBS) {
    read_liberty $library
}

# Every flop must have an SDFH twin for the scan swap, so only DFFHQN stays
# among the registers; the small xp cells are barred as on the platform
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx* SDF*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

set top ""
set files {}
set options {}
set list_file [open $source_list]
foreach line [split [read $list_file] \n] {
    lassign $line kind value
    switch -- $kind {
        top     { set top $value }
        include { lappend options -include $value }
        define  { lappend options -define $value }
        file    { lappend files $value }
    }
}
close $list_file

# Units stay apart for the count by unit; the netlist is written flat with
# their paths in every cell name
read_rtl -top $top -ignore_assertions {*}$options {*}$files

set units {
    jce_reset jce_cfg_port jce_registers jce_ingest jce_tile_memory
    jce_sequencer jce_correlator jce_tracker jce_combiner jce_smoother
    jce_output
}
set modules [lmap path $files { file rootname [file tail $path] }]
set_keep_hierarchy [lmap unit $units { expr {$unit in $modules ? $unit : [continue]} }]

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

set_thread_count $threads

# The output FIFO of 32 words is built from flops and passes the stock limit
set_memory_limit 8192

# Registers keep their names and polarity so that the register checks pair
# them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Leakage weighs more than the stock price so that SLVT stays well below the
# 28% share of cells that the leakage budget allows
set_layout_estimate -figures {leak_price 0.15}

set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4

read_sdc -read_dir /opt/signoff $constraints

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

file mkdir $out_dir
synthesize -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist -flat -paths $out_dir/$top.v
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt

# ---------------------------------------------------------------------------
# Cells by unit and threshold
# ---------------------------------------------------------------------------

set counts {}
set slvt 0
set total 0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [lindex [split $name ./] 0]
    if {![string match u_* $unit]} { set unit top }
    dict incr counts $unit
    incr total
    if {[string match *_SL [get_property $cell ref_name]]} { incr slvt }
}

set summary [open $out_dir/units.txt w]
puts $summary [format "%-20s %8s" unit cells]
foreach unit [lsort [dict keys $counts]] {
    puts $summary [format "%-20s %8d" $unit [dict get $counts $unit]]
}
puts $summary [format "%-20s %8d" total $total]
puts $summary [format "%-20s %8.1f" slvt_percent [expr {100.0 * $slvt / max($total, 1)}]]
close $summary
