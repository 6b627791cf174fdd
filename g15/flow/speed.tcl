# -----------------------------------------------------------------------------
# speed.tcl  Settings of release 2.0 over those of release 1.2
# -----------------------------------------------------------------------------

# =============================================================================
# Power grid
# =============================================================================

# Each macro is read and written every cycle, so its power follows the clock
set macro_power 1.67e-3

# =============================================================================
# Clock tree
# =============================================================================

# Span (um) above which the tree net that drives macro clock buffers gets a
# repeater; 0 leaves them as release 1.2 built them
set macro_clock_repeater_span 100

# The repeater clocks its macros about 15 ps later, and with four levels
# hold repair then added 940 delay cells on the macros' inputs (trial
# g15-t1), so each macro buffer hangs one level higher than in release 1.2
set macro_clock_levels 5

# =============================================================================
# Repair
# =============================================================================

# The margin that the repair at global route keeps. At 20 ps trial g15-t0
# ended at +26.7 ps at SS with 27.4% SLVT cells, near the limit of 28%, and
# at 8 ps trial g15-t5a kept +13.5 ps in the flow with 21.3%
set setup_margin(global_route) 8

