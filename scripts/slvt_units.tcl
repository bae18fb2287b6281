# The units whose registers each SLVT cell of a layout drives: the router
# runs it from the project's root with DEF in the environment. For every
# SLVT logic cell it follows the fan-out of its outputs to the register and
# SRAM inputs and ports that end it (through combinational cells, by the
# database's connections), and counts the cells by the units of those ends
# (the top's instance, and the lane in the Gram unit).

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}
read_def $::env(DEF)

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(u_gram/g_lane\[\d+\]\.u_lane)/} $name -> unit]} { return $unit }
  if {[regexp {^(u_[A-Za-z0-9_]+)/} $name -> unit]} { return $unit }
  return top
}

# the register, SRAM and port ends reached from an instance's outputs
# through combinational cells
proc ends_of {start} {
  set ends {}
  set seen [dict create [$start getName] 1]
  set queue [list $start]
  while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        dict set ends [$bterm getName] 1
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        set master [$next getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          dict set ends [$next getName] 1
        } elseif {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  dict keys $ends
}

set cells 0
set by_units {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  incr cells
  set units {}
  foreach end [ends_of $inst] {
    dict set units [unit_of $end] 1
  }
  set key [join [lsort [dict keys $units]] " + "]
  if {$key eq ""} { set key "(no end)" }
  dict incr by_units $key
}
puts "SLVT logic cells: $cells, by the units of the ends they drive"
foreach key [lsort [dict keys $by_units]] {
  puts [format "  %5d  %s" [dict get $by_units $key] $key]
}
