# Macro rows and their halos, from floorplan.py
source $::env(OBJECTS_DIR)/floorplan/macros.tcl
