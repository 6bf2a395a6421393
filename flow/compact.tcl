# FLOORPLAN
# The compact derivative's outline and channels. The plan's section "Compact
# derivative" derives them from the die-area goal and the band of macros.
default DIE_AREA {0 0 199.854 156.600}
default CORE_AREA {4.806 2.160 195.048 154.440}
default DIE_ASPECT_RANGE {1.0 1.5}
default TARGET_UTILIZATION 0.64
default MACRO_CHANNEL 8.1
default MACRO_CHANNEL_MIN 8.0
default BAND_MARGINS_MIN 10.0

# PLACEMENT
# A closer grid of spare clusters keeps them over 2% of the cell area, which
# the shorter strip and its 8,700 um2 of cells would take under it at 20 um.
default SPARE_PITCH 18.0

# ROUTED TIMING
# With the routed wires extracted as sign-off extracts them, the flow reads
# tap_tdi's hold as sign-off does, so repair goes back to the plan's 12 ps.
default SIGNOFF_EXTRACTION 1
default HOLD_MARGIN 12

# CLOCK TREE
# The chains are linked again by clock leaf once the tree is built, into
# scan_chains_tree.json.
default SCAN_RESTITCH 1

# The egress registers sit close to the west pins here, so tbu_rsp_ready's
# registers keep the tree's own arrival.
set ::env(PORT_REGISTER_DELAY) {}
