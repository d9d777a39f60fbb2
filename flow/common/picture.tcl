# Layout picture of a DEF, for openroad under QT_QPA_PLATFORM=offscreen
# Environment: PLATFORM_DIR, PICTURE_DEF, PICTURE_PNG, PICTURE_WIDTH in
# pixels (1200 if unset), and PICTURE_GROUPS, instance patterns drawn in the
# highlight colours green, yellow, cyan, magenta, red, dark green, dark
# magenta and blue, in that order.

set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $kit/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# The image is saved from inside the viewer's event loop, because a viewer
# started with -gui writes no file from a plain script.
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  set index 0
  foreach pattern [expr {[info exists ::env(PICTURE_GROUPS)] ? $::env(PICTURE_GROUPS) : {}}] {
    select -type Inst -name $pattern -highlight $index
    incr index
  }
  gui::clear_selections
  save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}] $::env(PICTURE_PNG)
  exit
} false
