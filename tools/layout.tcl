# ---------------------------------------------------------------------------
# layout.tcl  Layout steps in laypnr's own commands
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The builder spends skew on timing unless -max_skew bounds it
proc build_clock_tree {buffers root_buffer max_slew max_skew} {
    clock_tree_synthesis \
        -buf_list $buffers \
        -root_buf $root_buffer \
        -max_slew $max_slew \
        -max_sink_slew $max_slew \
        -max_skew $max_skew
}

# Takes the edited tree as built, so later repairs may shift it within the bound
proc keep_clock_tree {max_skew} {
    clock_tree_synthesis -keep_tree -max_skew $max_skew
}

# ---------------------------------------------------------------------------
# Routed database
# ---------------------------------------------------------------------------

proc extract_routed_parasitics {} {
    global extraction_rules
    set_extraction_rules_file $extraction_rules
    extract_parasitics -for_timing
}

# Opens, dead ends, rings and joints by metal alone
proc wiring_faults {} {
    return [check_wiring]
}

# Rounds of repair on extracted wires, each rerouted and taken back if it loses
proc repair_on_extracted_wires {rounds hold_margin bottom_layer top_layer} {
    global extraction_rules
    set_extraction_rules_file $extraction_rules
    repair_routed_timing \
        -rounds $rounds \
        -all_gains \
        -hold_margin $hold_margin \
        -repair_args {-skip_pin_swap} \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer] \
        -extract_args {-for_timing}
}

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

proc write_merged_gds {technology cell_gds allow_empty path} {
    write_gds -tech $technology -cells $cell_gds -allow_empty $allow_empty $path
}
