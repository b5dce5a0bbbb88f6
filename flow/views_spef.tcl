# Parasitics of the final layout at one corner. ASAP7 has one set of
# extraction rules, so both corners get the same values.
read_db $::env(VIEWS_DB)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl
source $::env(BAM_ROOT)/flow/final_rc.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
