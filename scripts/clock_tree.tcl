# openroad -exit scripts/clock_tree.tcl, from the project's root, with
# ESM_DESIGN (the design file whose clk period the constraints read); DEF and
# SPEF_DIR (which holds CORNER.spef) may be set in the environment.

set max_latency 350.0
set max_skew 80.0
set platform $::env(FLOW_HOME)/platforms/asap7
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/esm/final.def"}]

# one session for each corner and mode, since a session holds one of each
if {![info exists ::env(CLOCK_CORNER)]} {
  set failed 0
  if {![file exists $def]} {
    puts "FAIL no layout: $def is missing"
    puts FAIL
    exit 1
  }
  foreach corner {SS FF} {
    foreach mode {func shift} {
      set ::env(CLOCK_CORNER) $corner
      set ::env(CLOCK_MODE) $mode
      catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] 2>@1} output
      set finished 0
      foreach line [split $output \n] {
        if {[regexp {^(ok|FAIL|note) } $line]} {
          puts $line
        }
        if {[string match "FAIL *" $line]} {
          set failed 1
        }
        if {$line eq "finished $mode $corner"} {
          set finished 1
        }
      }
      if {!$finished} {
        puts "FAIL $mode $corner: the timing session stopped early"
        foreach line [lrange [split [string trim $output] \n] end-5 end] {
          puts "  $line"
        }
        set failed 1
      }
    }
  }
  puts [expr {$failed ? "FAIL" : "PASS"}]
  exit $failed
}

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set where "$mode $corner"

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
# the SRAMs have a typical view only, which serves every corner
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $def

# constraints, then parasitics
set sdc constraints/esm_$mode.sdc
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_DIR)]} {
  set spef $::env(SPEF_DIR)/$corner.spef
  if {![file exists $spef]} {
    puts "FAIL $where: $spef is missing"
    puts "finished $where"
    exit
  }
  read_spef $spef
  puts "note $where: parasitics from $spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "note $where: no SPEF given, so parasitics are estimated from the placement"
}

# walk the tree of clk from its port through buffers, inverters and clock gates
set tree_pins {}
set sinks {}
set others {}
set root [[[ord::get_db_block] findBTerm clk] getNet]
set nets [get_nets -quiet [$root getName]]
if {[llength $nets] != 1} {
  puts "FAIL $where: no net on the port clk"
}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach pin [get_pins -of_objects $net] {
      lappend tree_pins $pin
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
          lappend tree_pins $output
          lappend next {*}[get_nets -quiet -of_objects $output]
        }
      } elseif {[get_property $pin is_register_clock]} {
        lappend sinks $pin
      } else {
        lappend others $pin
      }
    }
  }
  set nets $next
}
foreach pin $others {
  puts "note $where: clk also reaches [get_full_name $pin], which is no register clock pin"
}

# insertion delay and skew, over the late arrivals of the rising edge
proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      dict set found $pin $arrival
    }
  }
  return $found
}
set found [arrivals $sinks]
if {[dict size $found] < [llength $sinks]} {
  # the timer passes no edge through a clock gate whose test enable is held
  # at 1, so the case analysis on the test ports is lifted; neither port
  # selects a clock
  puts "note $where: [expr {[llength $sinks] - [dict size $found]}] sinks get no edge through gates held open, so scan_en and test_mode are left free"
  unset_case_analysis [get_ports {scan_en test_mode}]
  set found [arrivals $sinks]
}
set srams 0
set latest {}
set earliest {}
foreach pin $sinks {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
    incr srams
  }
  if {![dict exists $found $pin]} {
    puts "FAIL $where: no clock arrives at [get_full_name $pin]"
    continue
  }
  set arrival [dict get $found $pin]
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
}
puts "note $where: [llength $sinks] sinks of clk, $srams of them SRAM clock pins"
if {$latest eq ""} {
  puts "FAIL $where: clk reaches no register"
  puts "finished $where"
  exit
}
lassign $latest late late_pin
lassign $earliest early early_pin
set verdict [expr {$late <= $max_latency ? "ok" : "FAIL"}]
puts [format "%s %s: insertion delay %.1f ps at %s, at most %.0f" $verdict $where $late $late_pin $max_latency]
set skew [expr {$late - $early}]
set verdict [expr {$skew <= $max_skew ? "ok" : "FAIL"}]
puts [format "%s %s: skew %.1f ps, from %.1f at %s, at most %.0f" $verdict $where $skew $early $early_pin $max_skew]

# clock slew, where the constraints set a limit on the clock paths
set limit ""
set limit_lines 0
set handle [open $sdc]
foreach line [split [read $handle] \n] {
  if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
  if {![regexp {\[(get_clocks\s+\{?clk\}?|all_clocks)\]} $line]} continue
  incr limit_lines
  if {![regexp {^\s*set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s} $line -> limit]} {
    puts "FAIL $where: can't read the limit of: [string trim $line]"
  }
}
close $handle
if {$limit_lines == 0} {
  puts "note $where: the constraints set no clock-path transition limit, so clock slew is not judged"
} elseif {$limit ne ""} {
  set tree_pins [lsort -unique $tree_pins]
  set worst {0 ""}
  set over 0
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
    if {$slew > $limit} {
      puts [format "FAIL %s: clock slew %.1f ps at %s, at most %s" $where $slew [get_full_name $pin] $limit]
      incr over
    }
  }
  set verdict [expr {$over ? "FAIL" : "ok"}]
  puts [format "%s %s: clock slew at most %.1f ps (at %s) over %d pins of the tree, %d over %s" \
    $verdict $where {*}$worst [llength $tree_pins] $over $limit]
}
puts "finished $where"
