# ----------------------------------------------------------------------
# picture.tcl
# Small picture of a placed or routed design
# ----------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
set picture_def [setting_from_env PICTURE_DEF $flow_out/place.def]
set picture_png [setting_from_env PICTURE_PNG $flow_out/place.png]
set picture_width [setting_from_env PICTURE_WIDTH 900]
read_def $picture_def

# Supply nets are left out, so that cells and macros show.
save_image -width $picture_width -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture_png
