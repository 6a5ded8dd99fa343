# ----------------------------------------------------------------------
# map_leine_acq.tcl
# Channel mask mapped onto spares of leine_acq
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] procs.tcl]

# Repeater spacing on the mask nets, in um of Manhattan distance
set repeater_step 250.0

eco_revision 0

lassign [island_center record] record_x record_y
set masks [build_chmask $record_x $record_y]
gate_compare [build_mask_select $masks]
