# Routed layout picture
#
# usage: ODB=file PICTURE=file.png xvfb-run -a openroad -exit -no_init scripts/layout_picture.tcl

foreach name {ODB PICTURE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "layout_picture: FAIL set $name"
    exit 2
  }
}
if {![file exists $::env(ODB)]} {
  puts stderr "layout_picture: FAIL missing $::env(ODB)"
  exit 2
}
read_db $::env(ODB)
file delete $::env(PICTURE)

# Draw the cells and signal wires without the power grid
proc draw_picture {} {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 300 $::env(PICTURE)
}
puts "layout_picture: drawing $::env(PICTURE)"
gui::show draw_picture false
if {![file exists $::env(PICTURE)]} {
  puts stderr "layout_picture: FAIL the GUI wrote no $::env(PICTURE)"
  exit 1
}
puts "layout_picture: wrote $::env(PICTURE)"
