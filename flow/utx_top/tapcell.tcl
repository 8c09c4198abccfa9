# Rows around the macros
# The mirrored queue SRAM has an n-well close to its south edge, so the rows are cut 4 um clear of
# every macro: a cell's n-well nearer than 1.8 um to it breaks NW.b1.
cut_rows -halo_width_x 2.0 -halo_width_y 4.0
