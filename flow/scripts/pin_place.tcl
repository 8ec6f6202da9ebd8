# Pin sides by port prefix, from floorplan.py
source $::env(OBJECTS_DIR)/floorplan/pins.tcl
