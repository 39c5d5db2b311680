# Parasitics of a routed database

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $build/$::env(ECO_INPUT)

# Extract with the kit's rules and via resistances (setRC.tcl), which the technology LEF leaves out. The
# extractor drops the router's patches, so this session writes no database.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/eco.spef
