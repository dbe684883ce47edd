# Parasitics of a stage's routed database (EXTRACT_STAGE), written to the
# stage's SPEF. This runs in a session of its own: extraction drops the
# router's patches from the database in memory, so the stage that times on
# the SPEF reads the database untouched and can write it again.

source flow/$::env(DESIGN_TOP)/setup.tcl
read_db [stage_path $::env(EXTRACT_STAGE) odb]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_path $::env(EXTRACT_STAGE) spef]
