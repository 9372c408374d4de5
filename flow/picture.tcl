# Picture of a layout from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef
foreach view [expr {[info exists ::env(FLOW_VIEWS)] ? $::env(FLOW_VIEWS) : ""}] {
  read_lef $view
}
read_def $::env(PICTURE_DEF)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
