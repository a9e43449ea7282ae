# ============================================================================
# place.tcl : placement, scan chains, spares, repair and reports
# ============================================================================

set stage_input $::env(RESULTS_DIR)/2_floorplan.odb
source flow/setup.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains and spares
# ----------------------------------------------------------------------------

source flow/scan_stitch.tcl
source flow/spares.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port gets a buffer of its own between the pin and the logic. This
# runs after stitching, so that the scan ports are buffered on their chains.
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Synthesis ties every write mask to a few shared cells. Ties of their own
# near the macro pins cost less than the buffers that repair would add.
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout TIELOx1_ASAP7_75t_L/L

estimate_parasitics -placement

repair_design
repair_timing -setup -repair_tns 100

detailed_placement
improve_placement
check_placement

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

source flow/reports.tcl
report_stage 3_place

write_stage 3_place
