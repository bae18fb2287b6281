# make views runs this once for each corner (VIEW ss, tt or ff), once with
# VIEW abstract and once for each mode with VIEW sdc, with the files in ODB,
# DEF, SDC, SPEF, OUT, PINS and, where given, VIEW_SETTINGS.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x128 fakeram_256x64 fakeram7_64x28}

proc read_cells {corner args} {
  global lib_dir
  foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty {*}$args [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz]
    }
    read_liberty {*}$args [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
    read_liberty {*}$args $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}

if {$::env(VIEW) eq "abstract"} {
  read_db $::env(ODB)
  write_abstract_lef -bloat_occupied_layers $::env(OUT)

  # pins by edge, in order along it
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box xMin] == [$die xMin]} {
      lappend rows [list west $y [[$box getTechLayer] getName] [$bterm getName]]
    } elseif {[$box xMax] == [$die xMax]} {
      lappend rows [list east $y [[$box getTechLayer] getName] [$bterm getName]]
    } elseif {[$box yMin] == [$die yMin]} {
      lappend rows [list south $x [[$box getTechLayer] getName] [$bterm getName]]
    } else {
      lappend rows [list north $x [[$box getTechLayer] getName] [$bterm getName]]
    }
  }
  set handle [open $::env(PINS) w]
  puts $handle "edge   offset_um  layer  pin"
  foreach row [lsort -index 0 [lsort -real -index 1 $rows]] {
    lassign $row edge offset layer name
    puts $handle [format "%-5s  %9.3f  %-5s  %s" $edge $offset $layer $name]
  }
  close $handle
  exit
}

# The constraints of one mode as plain SDC. All three corners are loaded, so
# that each port delay names the register nearest the mean clock arrival at
# every corner at once. SPEF holds the SS, TT and FF files in that order.
if {$::env(VIEW) eq "sdc"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  define_corners SS TT FF
  foreach corner {SS TT FF} {
    read_cells $corner -corner $corner
    foreach macro $macros {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
  read_def $::env(DEF)
  foreach corner {SS TT FF} spef $::env(SPEF) {
    read_spef -corner $corner $spef
  }

  # The kit's clock gates give the rising CLK to GCLK delay only in their
  # unconditional arc, beside a falling-only arc conditioned on ENA + !ENA*SE.
  # OpenSTA drops the unconditional arc once that condition is constant 1, so
  # a gate whose SE the mode holds high passes no rising edge. Such test pins
  # are stated as rising before the constraints are read, so that the gated
  # registers are clocked when the port delays pick their reference register.
  # The case values of the mode come first, to find those gates.
  set handle [open $::env(SDC)]
  set command ""
  foreach line [split [read $handle] \n] {
    append command $line \n
    if {[string index $line end] eq "\\" || ![info complete $command]} continue
    if {[string match "set_case_analysis *" [string trim $command]]} {
      eval $command
    }
    set command ""
  }
  close $handle

  # gates held open by those case values
  set held {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held $pin
    }
  }
  if {[llength $held]} {
    set_case_analysis rising $held
  }

  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $::env(OUT)

  if {[llength $held]} {
    set handle [open $::env(OUT)]
    set text [read $handle]
    close $handle
    set reason "# The test enables of the clock gates are held high through test_mode and\n"
    append reason "# scan_en. They are stated as rising on the gates themselves, because the\n"
    append reason "# gates' Liberty gives the rising CLK to GCLK delay only in a default arc\n"
    append reason "# that OpenSTA drops when SE is the constant 1. Expect Warning 1521 for\n"
    append reason "# each of these pins.\n"
    set at [string first "\nset_case_analysis rising" $text]
    if {$at < 0} {
      puts "views: write_sdc left out the test pins of the clock gates"
      exit 1
    }
    set handle [open $::env(OUT) w]
    puts -nonewline $handle "[string range $text 0 $at]$reason[string range $text $at+1 end]"
    close $handle
  }
  exit
}

# one corner's libraries; the SRAM views are typical only and serve every corner
set corner [string toupper $::env(VIEW)]
read_cells $corner
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# the model would carry the source latency of the clocks into every arc
set_clock_latency -source 0 [all_clocks]

# The top derates the model's arcs itself, so the model is written without
# the block's derates, which would otherwise widen every setup and hold.
unset_timing_derate

# timing settings of the tool that runs this script, if tools/ gives any
if {[info exists ::env(VIEW_SETTINGS)] && $::env(VIEW_SETTINGS) ne ""} {
  source $::env(VIEW_SETTINGS)
}

write_timing_model -library_name esm_$::env(VIEW) -cell_name esm $::env(OUT)
