# Top layout pictures
# Run once for each picture in the GUI without a window (QT_QPA_PLATFORM=offscreen).
set picture $::env(PICTURE)
set path $::env(PICTURES_DIR)/utx_top_$picture.png
file mkdir $::env(PICTURES_DIR)
read_db $::env(PICTURE_ODB)

# Show the layers of the picture
gui::set_display_controls "*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
switch $picture {
  routed {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  }
  clock {
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/Clock" visible true
  }
}

# Save the whole die at 4 um a pixel
set block [ord::get_db_block]
set die [$block getDieArea]
set um [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($um)}] [expr {[$die yMax] / double($um)}]]
puts "Writing $path"
save_image -area $area -resolution 4.0 $path
exit
