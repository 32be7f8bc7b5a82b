# The ECO's check after the route extracts a copy of its database in a session of its own,
# because extract_parasitics drops the router's patches from the wires of the database it reads.
# The resistances and rules are those of read_extracted_parasitics.
read_db $::env(EXTRACT_DATABASE)
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
