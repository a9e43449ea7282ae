# ============================================================================
# views.tcl : timing model, abstract and netlist for the top level
# ============================================================================

# One corner a session, because with several loaded the fast model takes
# the slow corner's clock-to-output and hides hold misses at the top
set ::clock_tree_built 1
set corner        $::env(VIEW_CORNER)
set stage_input   $::env(RESULTS_DIR)/6_final.odb
set stage_corners [list $corner]
source flow/setup.tcl

set views_dir $::env(VIEWS_DIR)
set top       [$block getName]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# SDC_FILE is the copy without input drivers. It is read again once the
# parasitics are in, so that the port reference register follows the
# extracted tree.
read_spef $::env(VIEWS_SPEF)
read_sdc  $::env(SDC_FILE)

# Session timing for the log
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name ${top}_$corner $views_dir/${top}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

# Neither depends on the corner, so only one session writes them. Every
# layer in use is blocked over the whole die, because the block's wiring
# reaches M9. Taps and fillers have no timing view and are left out of the
# netlist.
if {$::env(VIEW_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
    write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $views_dir/$top.v
}
