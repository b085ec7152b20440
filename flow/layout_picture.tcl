# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64} { read_lef $platform/lef/$macro.lef }
read_def $::env(DEF)

# Draw the signal wires over the macros
# The supply grid and the filler cells are hidden, and so are M1 and the vias, so that the signal routing on M2 to
# M7 shows over the twelve macros.
set options {}
foreach layer {M1 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list Nets/Power false]
lappend options -display_option [list Nets/Ground false]
lappend options -display_option [list "Instances/Physical/Fill cell" false]
save_image -width 1000 {*}$options $::env(IMAGE)
