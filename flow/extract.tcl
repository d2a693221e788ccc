source $::env(FLOW)/load.tcl

# EXTRACTION OF THE ROUTED DATABASE
# In a session of its own, which writes no database: extraction rewrites the database's wires and drops the
# router's patch wires, so the ECO reads the SPEF and routes on the database as the router left it.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUTPUT)
