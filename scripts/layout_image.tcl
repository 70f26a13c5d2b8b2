# openroad -exit scripts/layout_image.tcl, with DEF, IMAGE and optionally WIDTH (pixels) in the
# environment
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF)

set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/M7 Layers/M6 Layers/M5 Layers/V5 Layers/V6 Layers/V7 Layers/V8} {
  lappend hidden -display_option [list $control false]
}
set size {-resolution 0.1}
if {[info exists ::env(WIDTH)]} {
  set size [list -width $::env(WIDTH)]
}
save_image {*}$size {*}$hidden $::env(IMAGE)
