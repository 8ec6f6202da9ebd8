# Macro halos, and rows cut at the macros' side halos; the kit has no tap or end cells
source $::env(OBJECTS_DIR)/floorplan/halos.tcl
cut_rows -halo_width_x 10 -halo_width_y 10

# Dead ends behind the inner macro rows
source $::env(OBJECTS_DIR)/floorplan/channels.tcl
