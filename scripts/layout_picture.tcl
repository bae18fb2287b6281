# openroad -exit scripts/layout_picture.tcl, with DEF and PNG set in the
# environment; the views are the kit's.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

save_image -width 900 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} \
  $::env(PNG)
