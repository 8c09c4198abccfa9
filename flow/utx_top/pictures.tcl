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
  markers {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
  }
  offset {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible false
  }
}

# Mark release 1.1's fix: the spare cells that it wired in and the nets that it made
if {$picture eq "offset"} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[string match eco_offset_* [$net getName]]} {
      gui::highlight_net [$net getName] 0
    }
  }
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_tie_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
          gui::highlight_inst [$inst getName] 1
          break
        }
      }
    }
  }
}

# Load a router's markers, such as a detailed route's report of an iteration
if {$picture eq "markers"} {
  set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] route $::env(PICTURE_MARKERS)]
  gui::select_marker_category $category
}

# Save the whole die at 4 um a pixel, the fix's part of the south band, or u_queue1 and the strip above it
set block [ord::get_db_block]
set die [$block getDieArea]
set um [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($um)}] [expr {[$die yMax] / double($um)}]]
set resolution 4.0
if {$picture eq "offset"} {
  set area {600 190 1700 320}
  set resolution 0.5
} elseif {$picture eq "markers"} {
  set area {1000 200 1900 560}
  set resolution 0.5
}
puts "Writing $path"
save_image -area $area -resolution $resolution $path
exit
