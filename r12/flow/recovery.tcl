# -----------------------------------------------------------------------------
# recovery.tcl  Settings of release 1.2 over those of release 1.0
# -----------------------------------------------------------------------------

# =============================================================================
# Threshold voltages
# =============================================================================

# RVT joins as the third flavour. Synthesis still maps to LVT and SLVT, and
# the power recovery steps move cells with slack to a slower flavour
set cell_vts {LVT SLVT RVT}
lappend cell_lefs [file join $lef_dir asap7sc7p5t_28_R_1x_220121a.lef]
set cell_gds_flavours {R L SL}

# =============================================================================
# Power grid
# =============================================================================

# The layout's own drop estimate at SS with the default activity read 1.62%
# on VDD and 1.73% on VSS on trial r12-t1, with every M6 strap of release
# 1.0 back (5.4 um). With the grid rebuilt on that routed trial, M6 and M7
# at 2.7 um gave 1.32% and 1.31% but kept 25 tracks over at global route,
# most of them on M6 in the channels (trial r12-t3a). Straps on M5 block M3
# and M4 with their via stacks (trial r12-t2a). M7, the least used layer,
# takes the added straps: at 1.8 um it gave 1.41% and 1.50%
set power_straps {
  M5  0.216   2.160   0.540
  M6  0.288   5.400   1.350
  M7  0.544   1.800   0.900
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
# synthesis to 19.5% of the final cells
set repair_takes_slvt 1

proc apply_timing_settings {} {
  global dont_use_cells repair_takes_slvt
  set_dont_use $dont_use_cells
  if {!$repair_takes_slvt} {
    set_dont_use *_ASAP7_75t_SL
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
