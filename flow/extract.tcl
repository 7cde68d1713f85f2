source flow/common.tcl
load_design $::env(EXTRACT_DB) 1
set_propagated_clock [all_clocks]

# The kit has one RC rule set, so one SPEF serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
foreach corner $corners {
  read_spef -corner $corner $::env(EXTRACT_SPEF)
}
report_stage [file rootname [file tail $::env(EXTRACT_SPEF)]]
