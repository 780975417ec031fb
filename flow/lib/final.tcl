# Final database, DEF and netlist of a level
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/database.tcl
source [file dirname [info script]]/../$::env(LEVEL)/setup.tcl

read_level_kit SS
load_stage [stage_path $::env(FINAL_SOURCE)] [level_sdc]
set ::clock_tree_built 1
read_sdc [level_sdc]

global_connect
check_placement -verbose
save_stage 6_final
write_def $::env(BUILD_DIR)/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(BUILD_DIR)/6_final.v

# Timing on extracted parasitics, as a first look before sign-off
# extract_parasitics annotates no timing by itself, so its SPEF is read back.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/6_final.spef
read_spef $::env(BUILD_DIR)/6_final.spef
report_cells 6_final
report_timing_summary 6_final
