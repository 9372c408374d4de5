# Picture of the top from its DEF: cell density once placed, the wires once routed

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view $::env(FLOW_VIEWS) {
  read_lef $view
}
read_def $::env(PICTURE_DEF)

# The display controls only take effect inside the viewer, which is started
# without a window for the one image.
set routed [expr {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)}]
gui::show {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  if {$::routed} {
    gui::set_display_controls "Instances/StdCells/*" visible false
  } else {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement rebuild
  }
  save_image -width 1200 $::env(PICTURE_PNG)
} false
