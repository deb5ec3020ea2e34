# ORU parasitic extraction

source flow/scripts/common.tcl
set stage $::env(EXTRACT_STAGE)
read_db [file join $build_dir $stage.odb]

# This session saves no database, because extraction drops the router's
# minimum-area patches from the one that it reads.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file join $build_dir $stage.spef]
puts "wrote $stage.spef"
