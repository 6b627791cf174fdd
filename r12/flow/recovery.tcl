# -----------------------------------------------------------------------------
# recovery.tcl  Settings of release 1.2 over those of release 1.0
# -----------------------------------------------------------------------------

# =============================================================================
# Threshold voltages
# =============================================================================

# RVT joins as the third flavour. Synthesis still maps to LVT and SLVT, and
# setup repair picks each cell's flavour by its slack and leakage, so cells
# with slack, flops among them, come out RVT
set cell_vts {LVT SLVT RVT}
lappend cell_lefs [file join $lef_dir asap7sc7p5t_28_R_1x_220121a.lef]
set cell_gds_flavours {R L SL}

# =============================================================================
# Power grid
# =============================================================================

# The layout's own drop estimate at SS with the default activity read 1.62%
# on VDD and 1.73% on VSS on trial r12-t1, with every M6 strap of release
# 1.0 back (5.4 um), worst in the correlator's densest rows. With the grid
# rebuilt on that routed trial, M7 at 2.7 um gave 1.43% and 1.55%, and M6
# and M7 at 2.7 um 1.32% and 1.31%. Denser straps cost global route tracks:
# M6 at 2.7 um kept 25 over, most of them on M6 in the channels (trial
# r12-t3a), M7 at 1.8 or 1.35 um took most of M7's tracks and left 24 and 19
# over on M3 (r12-t4a and r12-t4b), and a wider M5 blocked M3 and M4 with
# its via stacks (r12-t2a). So M7 takes straps at 2.7 um, and the densest
# rows are spread (below)
set power_straps {
  M5  0.216   2.160   0.540
  M6  0.288   5.400   1.350
  M7  0.544   2.700   1.350
  M8  1.600   5.400   1.350
  M9  1.600   5.400   1.350
}

# =============================================================================
# Clock tree
# =============================================================================

# The builder starts every gated net with the root buffer, so a BUFx16f stood
# behind each of the 2,122 clock gates. The trees take a BUFx4 root, and the
# drivers of the macro clock buffers keep the large one. Removing the root
# buffers behind the gates instead left a clock gate driving its registers
# with up to 229 ps of transition (trial r12-t3a)
set clock_tree_root_buffer BUFx4_ASAP7_75t_L

# =============================================================================
# Placement
# =============================================================================

# Depth (um) and density (%) of the band's strip under the macro row
set band_top_strip {4.0 40}

# The cells fill about 40% of the area outside the macros, so a lower target
# density spreads them. On its own it did not lower the drop (r12-t5a and
# r12-t5b read 2.40% and 1.65% on VDD)
set placement_density 0.50

# =============================================================================
# Repair
# =============================================================================

# RVT delay cells give a fifth more delay for each cell at the fast corner
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

set setup_margin(global_route) 20

# Hold margin (ps) behind the tree. The routed repair pads again where the
# extracted wires need it, so padding here up to 5 ps only adds cells
set hold_margin(repair) 3

# Repairs may take SLVT cells only when this is 1. In trial r12-t1 each
# repair added SLVT to make up for the RVT cells, from 10.2% after
# synthesis to 19.5% of the final cells, but without them setup stood at
# -63 ps at global route (r12-t2b)
set repair_takes_slvt 1

# With 1, placement and repairs price the cells' power under random inputs
set power_priced 1

# Sites of padding on each side of SLVT cells. The drop estimate's worst
# rows were clusters of SLVT gates of the correlator's multipliers, 15 to
# 16 mV against 1 to 4 mV elsewhere (r12-t5a). With one site the drop read
# 1.41% and 1.52% (r12-t6a), with two 1.56% and 1.70% (r12-t6b)
set slvt_padding 1

proc apply_timing_settings {} {
  global dont_use_cells repair_takes_slvt power_priced slvt_padding
  set_dont_use $dont_use_cells
  if {$slvt_padding > 0} {
    set_placement_padding -masters [get_lib_cells */*_ASAP7_75t_SL] -left $slvt_padding -right $slvt_padding
  }
  if {!$repair_takes_slvt} {
    set_dont_use *_ASAP7_75t_SL
  }
  if {$power_priced} {
    set_opt_config -area_per_power 1
    set_power_test -vectorless
  }
}

# =============================================================================
# Finish
# =============================================================================

set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
