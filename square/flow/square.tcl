# -----------------------------------------------------------------------------
# square.tcl  Settings of release 3.0 over those of releases 1.2 and 2.0
# -----------------------------------------------------------------------------

# =============================================================================
# Floorplan
# =============================================================================

# Square outline of release 1.0's area: 900 rows of 0.27 um and 4,500 sites
# of 0.054 um make a core of 243.0 um a side, and the margin of 1.08 um a die
# of 245.16 um a side (60,103 um2)
set die_width            245.16
set die_height           245.16
set die_aspect           1.0
set core_aspect_band     {0.99 1.01}

# Sixteen macros do not fit one row along 243 um (267.5 um), so they stand in
# two rows of eight: antennas 0 to 7 (the west side of the read chains) along
# the north edge and 8 to 15 along the south edge, with the datapath band
# between them. Each row holds four facing pairs, and the channel that is
# nearest the middle of the read chains stands at the west end of each row,
# beside the ingest. The south row is mirrored top to bottom, so that in both
# rows the read pins face the band and the write and control pins the die's
# edge, and so that both rows' pins lie on the same M4 tracks
set macro_rows           {north south}

# Corridor between the second and third pairs of each row (um), whose south
# mouth takes the clock, reset and register port pins
set corridor_width       14.0

# =============================================================================
# Pins
# =============================================================================

# Fraction of the south edge around its centre for the clock pins, within
# the corridor
set clock_pin_span       0.04

# Reach of the register port pins beyond the corridor on both sides (um).
# Within the corridor alone, trial sq-t1 kept 12 global route tracks over at
# its south mouth, among the register port's hold buffers
set register_pin_reach   40.0

# =============================================================================
# Placement
# =============================================================================

# Outer end of each corridor held to a lower density (depth um, %), where
# the request bus crosses between the rows' halves
set corridor_end         {20.0 40}

# West end of the core held to a lower density (depth um, %); a depth of 0
# leaves it at the placement density
set west_end             {60.0 35}

# =============================================================================
# Spare cells
# =============================================================================

# Spare cells for metal-only changes, in clusters on a grid over the
# standard-cell area. Each entry is a master and its count in one cluster
set spare_cluster {
  SDFHx1_ASAP7_75t_L   1
  NAND2x1_ASAP7_75t_L  2
  NOR2x1_ASAP7_75t_L   2
  INVx2_ASAP7_75t_L    2
  AOI22x1_ASAP7_75t_L  1
  OAI22x1_ASAP7_75t_L  1
  BUFx4f_ASAP7_75t_L   1
}
set spare_tie_master     TIELOx1_ASAP7_75t_L
set spare_prefix         spare_

# Clusters across and up the core
set spare_grid           {10 8}
