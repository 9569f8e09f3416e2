# Extraction of a routed top for the ECO stage

# A session of its own: extraction drops the router's patches from the
# database, and the ECO stage routes on that database afterwards.
source flow/dpd/settings.tcl
set out $::env(DPD_DIR)
set stage $::env(EXTRACT_STAGE)
read_db $out/$stage.odb
source flow/common/platform.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$stage.spef
puts "extract: wrote $out/$stage.spef"
