# Placed picture

set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
set results $::env(RESULTS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_64x28 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
if {$design eq "sculpin_mce"} {
  read_lef [file dirname $results]/mce_bank/mce_bank.lef
}
read_def $results/6_place.def

# Hide the supply straps so that the cells show. A row must span a pixel or
# more, or its cells are not drawn, so the top is drawn at 0.25 um a pixel.
set width [expr {$design eq "sculpin_mce" ? 1400 : 480}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
