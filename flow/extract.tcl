set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(QCE_EXTRACT_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(QCE_EXTRACT_OUTPUT)
