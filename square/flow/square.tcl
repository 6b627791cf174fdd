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

# End of the macros that faces the write and control pins, the die's edge
# or the band. Facing the band, the read chains ran along the die's edges
# with the register port, and global route kept 151 tracks over (trial
# sq-t10)
set write_pin_side       edge

# Corridor between the second and third pairs of each row (um), whose south
# mouth takes the clock, reset and register port pins
set corridor_width       14.0

# =============================================================================
# Pins
# =============================================================================

# Fraction of the south edge around its centre for the clock pins, and the
# span (um) that they take there in the corridor
set clock_pin_span       0.04
set clock_pin_spread     2.0

# Inset (um) of the register port pins from the corridor's sides. With the
# pins spread 16 um or more beyond the corridor, over its two macros, trials
# sq-t3 to sq-t11 kept 10 to 22 global route tracks over at the macros'
# edges near the south die edge; with the pins inside the corridor, 4
# (sq-t13)
set register_pin_inset   1.0

# =============================================================================
# Placement
# =============================================================================

# Write end of each corridor held to a lower density (depth um, %), where
# the request bus crosses between the rows' halves and the register port
# pins stand. At 20 um and 40% trial sq-t11 kept 11 global route tracks
# over, at 30 um and 30% sq-t13 kept 4
set corridor_end         {30.0 30}

# West end of the core held to a lower density (depth um, %); a depth of 0
# leaves it at the placement density
set west_end             {60.0 35}

# =============================================================================
# Clock tree
# =============================================================================

# Slew aim (ps) of the tree builder. At release 2.0's 50 ps a tree buffer
# input of the square's routed tree reached 66.6 ps at SS (trials sq-t26 and
# sq-t27), against the limit of 66 ps; at 45 ps the worst was 60.5 ps, and
# every macro came 40 ps or more ahead of the registers without a lift
# (sq-t28)
set clock_max_slew          45

# Largest distance (ps) of a chain's end flops' clock from the registers'
# mean at the slow corner, against sign-off's port skew of 33 ps
set scan_port_skew          15

# Least lead (ps) of each macro's clock over the registers' mean at the slow
# corner, and the rounds of lifting a macro buffer one tree level higher
set macro_clock_lead        40
set macro_clock_lift_rounds 1
set macro_clock_repeater    BUFx12f_ASAP7_75t_L
set macro_clock_lift_span   120

# Largest distance (um) between macro clock buffers that share a repeater.
# One repeater for all the macro buffers of a lifted net left 290 ps of
# transition at their inputs (trial sq-t20)
set macro_clock_group_span  40

# =============================================================================
# Spare cells
# =============================================================================

# Spare cells for metal-only changes, in clusters on a grid over the
# standard-cell area. Each entry is a master and its count in one cluster
set spare_cluster {
  SDFHx1_ASAP7_75t_L   1
  NAND2x1_ASAP7_75t_L  2
  NOR2x1_ASAP7_75t_L   2
  INVx2_ASAP7_75t_L    4
  AOI22x1_ASAP7_75t_L  1
  OAI22x1_ASAP7_75t_L  1
  BUFx4f_ASAP7_75t_L   1
}
set spare_tie_master     TIELOx1_ASAP7_75t_L
set spare_prefix         spare_

# Clusters across and up the core
set spare_grid           {10 8}

# =============================================================================
# Misses
# =============================================================================

# A miss of this layout is let through only when the pending list names it
# under release 3.0's sign-off name; rows of the other releases do not count
set signoff_name dmrs_jce-square

proc pending_lists {check item} {
  global signoff_name pending_file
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
    if {$name ne $signoff_name || $listed_check ne $check} {
      continue
    }
    if {$listed_item eq "" || [string match $listed_item $item]} {
      return 1
    }
  }
  return 0
}
