read_db $env(RESULTS)/2_floorplan.odb
write_def $env(FLOW_DIR)/floorplan.def
