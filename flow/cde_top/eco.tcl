# Top ECO: a change script applied to a saved stage, then legalized
source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/../lib/reports.tcl
source [file dirname [info script]]/../lib/database.tcl
source [file dirname [info script]]/setup.tcl

read_top_kit SS
load_stage [stage_path $::env(ECO_START)] [level_sdc]
set ::clock_tree_built 1
read_sdc [level_sdc]
estimate_parasitics -placement

source $::env(ECO_SCRIPT)

detailed_placement
global_connect
estimate_parasitics -placement
report_cells $::env(ECO_NAME)
report_timing_summary $::env(ECO_NAME)
save_stage $::env(ECO_NAME)
