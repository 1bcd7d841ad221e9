# Layout picture

read_db $::env(DATABASE)

# Show cells, macros and blockages, and on a routed layout the signal wires
proc save_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if { [info exists ::env(GRID)] } {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
  } elseif { [info exists ::env(WIRES)] } {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
  }
  if { [info exists ::env(SPARES)] } {
    # The spare cells highlighted over the placed cells, wires hidden
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    select -type Inst -name "spare_*" -highlight 2
  }
  gui::fit

  # Draw 2.5 um a pixel: coarser drops the standard cells
  save_image -resolution 2.5 $::env(IMAGE)
}

gui::show save_picture false
