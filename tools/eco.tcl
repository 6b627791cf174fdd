# ---------------------------------------------------------------------------
# eco.tcl  Functional ECO steps in laypnr's own commands
# ---------------------------------------------------------------------------

# Opens incremental global routing ahead of edits of a routed design
proc open_edit_session {} {
  return [follow_edits]
}

# The design takes on a netlist: cells that still serve stay, cones that
# changed come in, and gates that drive nothing go; returns the changed nets
proc take_netlist {path} {
  return [update_netlist $path]
}

# Places the changed cells and routes the changed nets globally; returns
# overflow and slack
proc place_and_route_edits {} {
  return [follow_edits]
}

proc close_edit_session {} {
  global_route -end_incremental
}
