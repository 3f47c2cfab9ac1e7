source flow/settings.tcl
source flow/slvt.tcl
read_db $build/$::env(LEVEL)/6_final.odb

# the kit's rules hold one RC model, so one extraction serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
