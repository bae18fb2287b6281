# openroad -exit scripts/eco_paths.tcl, from the project's root, with DEF,
# SPEF_DIR (which holds CORNER.spef), CORNER (SS or FF), PREFIX, the name
# that the ECO gives its new cells, and ESM_DESIGN, the ECO's design file.
# It prints the worst setup (SS) or hold (FF) paths of the func mode through
# the ECO's cells, with sign-off's 5% OCV.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)

# views of the corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram_256x128 fakeram_256x64 fakeram7_64x28}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(DEF)

set ::clock_tree_built 1
read_sdc constraints/esm_func.sdc
set_propagated_clock [all_clocks]
set spef $::env(SPEF_DIR)/$corner.spef
if {![file exists $spef]} {
  puts "FAIL $spef is missing"
  exit 1
}
read_spef $spef
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set through [get_pins -quiet $::env(PREFIX)*/* -filter "direction == output"]
if {[llength $through] == 0} {
  puts "FAIL no cell named $::env(PREFIX)* in $::env(DEF)"
  exit 1
}
puts "[llength $through] outputs of ECO cells, $corner, parasitics from $spef"
set side [expr {$corner eq "FF" ? "min" : "max"}]
report_checks -path_delay $side -through $through -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1
