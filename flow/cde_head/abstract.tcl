# Head abstract for the top: LEF and a Liberty timing model of one corner.
# Each corner needs a session of its own, because with several corners loaded
# the fast view takes the slow clock-to-output.
source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/../lib/database.tcl
source [file dirname [info script]]/setup.tcl

set corner $::env(CORNER)
read_kit $corner $macros
load_stage [stage_path $::env(ABSTRACT_STAGE)] [level_sdc]
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$design.lef
write_timing_model -library_name ${design}_[string tolower $corner] $::env(BUILD_DIR)/${design}_[string tolower $corner].lib
