# openroad -exit scripts/layout_picture.tcl, with DEF, PNG and BANDS set in
# the environment; the views are the kit's. BANDS gets the pin bands as
# drawing commands in pixels, and marks: with SPARES=1 a yellow one on each
# spare cell (spare_*), with SLVT=1 a cyan one on each SLVT logic cell, and
# a red one on each cell whose name starts with MARK or stands in MARK_FILE
# (one name a line, with or without DEF escapes).

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# the viewer leaves out cells drawn much smaller than on the release's
# 700 pixels across 144 um
set width [expr {round(4.85 * [$die dx] / $dbu)}]
set scale [expr {double($width) / [$die dx]}]

# The image spans the die exactly, so a pin's place in pixels follows from
# its place on the die. Each edge's pins form one band, drawn after as a bar,
# stream pins in orange and the others in blue.
foreach edge {west east south north} {
  set low($edge) {}
  set high($edge) {}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    set edge north
  }
  if {$edge in {west east}} {
    lappend low($edge) [$box yMin]
    lappend high($edge) [$box yMax]
  } else {
    lappend low($edge) [$box xMin]
    lappend high($edge) [$box xMax]
  }
}
set handle [open $::env(BANDS) w]
foreach edge {west east south north} {
  if {[llength $low($edge)] == 0} continue
  set from [tcl::mathfunc::min {*}$low($edge)]
  set to [tcl::mathfunc::max {*}$high($edge)]
  switch $edge {
    west {
      set box [list 0 [expr {round(([$die yMax] - $to) * $scale)}] 11 [expr {round(([$die yMax] - $from) * $scale)}]]
    }
    east {
      set box [list [expr {$width - 12}] [expr {round(([$die yMax] - $to) * $scale)}] [expr {$width - 1}] [expr {round(([$die yMax] - $from) * $scale)}]]
    }
    south {
      set height [expr {round([$die dy] * $scale)}]
      set box [list [expr {round($from * $scale)}] [expr {$height - 12}] [expr {round($to * $scale)}] [expr {$height - 1}]]
    }
    north {
      set box [list [expr {round($from * $scale)}] 0 [expr {round($to * $scale)}] 11]
    }
  }
  lassign $box x0 y0 x1 y1
  set color [expr {$edge in {west east} ? "#ff9900" : "#33ccff"}]
  puts $handle "fill $color rectangle $x0,$y0 $x1,$y1"
}

# Marks are at least five pixels wide, so that they survive the reduction.
# The red ones are drawn last and larger, so that a spare taken into use by
# an ECO shows red.
proc mark {handle inst color {half 2}} {
  global die scale
  set box [$inst getBBox]
  set x [expr {round(([$box xMin] + [$box xMax]) / 2.0 * $scale)}]
  set y [expr {round(([$die yMax] - ([$box yMin] + [$box yMax]) / 2.0) * $scale)}]
  puts $handle "fill $color rectangle [expr {$x - $half}],[expr {$y - $half}] [expr {$x + $half}],[expr {$y + $half}]"
}

set prefix [expr {[info exists ::env(MARK)] ? $::env(MARK) : ""}]
set listed [dict create]
if {[info exists ::env(MARK_FILE)] && $::env(MARK_FILE) ne ""} {
  set file [open $::env(MARK_FILE)]
  foreach line [split [read $file] "\n"] {
    set name [string map {\\ ""} [string trim $line]]
    if {$name ne "" && ![string match "#*" $name]} {
      dict set listed $name 0
    }
  }
  close $file
}
set spares [expr {[info exists ::env(SPARES)] && $::env(SPARES) ni {"" 0}}]
set slvt [expr {[info exists ::env(SLVT)] && $::env(SLVT) ni {"" 0}}]
set red {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {$spares && [string match "spare_*" $name]} {
    mark $handle $inst "#ffe020"
  }
  if {$slvt && [string match "*_ASAP7_75t_SL" [[$inst getMaster] getName]]
      && [[$inst getMaster] getType] eq "CORE"} {
    mark $handle $inst "#20e0ff"
  }
  if {($prefix ne "" && [string match "$prefix*" $name]) || [dict exists $listed $name]} {
    lappend red $inst
    if {[dict exists $listed $name]} {
      dict set listed $name 1
    }
  }
}
foreach inst $red {
  mark $handle $inst "#ff2020" 4
}
set missing [dict keys [dict filter $listed value 0]]
if {[llength $missing] > 0} {
  puts "warning: [llength $missing] cells of $::env(MARK_FILE) are not in the layout, such as [lindex $missing 0]"
}
close $handle

# floorplan only: macros, cells, blockages and the die, with no wires
save_image -width $width \
  -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
           [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Misc/Instances/names false} \
  $::env(PNG)
