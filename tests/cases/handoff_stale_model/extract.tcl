# The routed database from before the ECO stage, whose hold buffers and resized drivers
# changed port paths, stands for a model written from the wrong layout. Its parasitics are
# extracted at the slow corner as the flow extracts the final layout.
read_db $::env(DATABASE)
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(OUTPUT)
