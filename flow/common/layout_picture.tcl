# Picture of a routed database for the run records: PICTURE_DB in,
# PICTURE_PNG out, at PICTURE_RESOLUTION um a pixel.
if {[info commands save_image] eq ""} {
  error "layout_picture: needs openroad -gui"
}
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

gui::set_display_controls "Misc/Scale bar" visible true
save_image -area [list 0 0 [expr {double([$die xMax]) / $micron}] [expr {double([$die yMax]) / $micron}]] \
  -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
