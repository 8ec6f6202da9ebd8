# Outline from the synthesized area; floorplan.py also writes the macro rows and pin sides
exec $::env(OPENROAD_EXE) -python -no_init -exit $::env(FLOW_DIR)/scripts/floorplan.py >@ stdout 2>@ stderr
source $::env(OBJECTS_DIR)/floorplan/area.tcl
