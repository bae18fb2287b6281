# openroad -exit scripts/liberty_match.tcl, from the project's root, with
# ESM_DESIGN (the design file whose clk period the constraints read); DEF,
# SPEF_DIR (which holds CORNER.spef) and VIEWS may be set in the environment.

set tolerance 19.0
set platform $::env(FLOW_HOME)/platforms/asap7
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/esm/final.def"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "build/signoff/esm/parasitics"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/esm/views"}]
set sdc constraints/esm_func.sdc

# Each port is timed against one clock at a time, with a delay of 0 at the
# port, no uncertainty and no derate, since the views carry neither. An
# input's setup is the period less its slack, its hold the negated hold slack;
# an output's clock-to-output is the period less its slack, and its earliest
# the hold slack.
proc measure {} {
  set sources {}
  foreach clock [all_clocks] {
    lappend sources {*}[lmap source [get_property $clock sources] {get_full_name $source}]
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]
  unset_timing_derate
  set_clock_uncertainty 0 [all_clocks]
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      if {$from ne $to} {
        set_false_path -from $from -to $to
      }
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    unset_input_delay $inputs
    unset_output_delay $outputs
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    foreach port [concat $inputs $outputs] {
      set input [expr {$port in $inputs}]
      set slacks {}
      foreach edge {rise fall} {
        foreach delay {max min} {
          dict set slacks $delay,$edge [get_property $port slack_${delay}_$edge]
        }
      }
      # the timer can give a port that reaches no check, such as an unloaded
      # or constant input, a slack of 0 throughout
      if {[lsort -unique -real [dict values $slacks]] == 0} continue
      foreach edge {rise fall} {
        foreach delay {max min} {
          set slack [dict get $slacks $delay,$edge]
          if {![string is double -strict $slack] || abs($slack) > 1e6} continue
          if {$input} {
            set kind [expr {$delay eq "max" ? "setup" : "hold"}]
            set value [expr {$delay eq "max" ? $period - $slack : -$slack}]
          } else {
            set kind [expr {$delay eq "max" ? "latest" : "earliest"}]
            set value [expr {$delay eq "max" ? $period - $slack : $slack}]
          }
          puts [format "time %s %s %s %s %.2f" [get_full_name $port] $name $kind $edge $value]
        }
      }
    }
  }
}

# The constraints less their port delays, which the timer can't take back
# once they name a reference pin, and less their path delays: a view can't
# carry -ignore_clock_latency, so the reset input is compared as a plain
# setup against clk. Each port gets its own delays below.
proc read_constraints {sdc} {
  set handle [open $sdc]
  set text [string map {"\\\n" " "} [read $handle]]
  close $handle
  set copy [file tempfile path .sdc]
  foreach line [split $text \n] {
    if {![regexp {^\s*set_(input|output|max|min)_delay\s} $line]} {
      puts $copy $line
    }
  }
  close $copy
  read_sdc $path
  file delete $path
}

proc read_cells {corner} {
  global platform
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
}

# the routed block, flat, with its extracted parasitics
if {[info exists ::env(MATCH_ROLE)] && $::env(MATCH_ROLE) eq "layout"} {
  set corner $::env(MATCH_CORNER)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_cells $corner
  # the SRAMs have a typical view only, which serves every corner
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_def $def
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef_dir/$corner.spef
  # the timing settings that the views were written with, if tools/ gives any
  if {[info exists ::env(VIEW_SETTINGS)] && $::env(VIEW_SETTINGS) ne ""} {
    source $::env(VIEW_SETTINGS)
  }
  measure
  puts "finished"
  exit
}

# the view of the same corner, alone in a wrapper with the same ports
if {[info exists ::env(MATCH_ROLE)] && $::env(MATCH_ROLE) eq "view"} {
  set corner $::env(MATCH_CORNER)
  read_cells $corner
  read_liberty $views/esm_[string tolower $corner].lib
  set cell [get_lib_cells */esm]
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [get_name $port]
    # supply pins have no signal to connect
    if {[get_property $port direction] ni {input output inout}} continue
    set range ""
    if {[$port is_bus]} {
      set members [$port member_iterator]
      set bits {}
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [get_name [$members next]] -> bit
        lappend bits $bit
      }
      $members finish
      set range "\[[lindex $bits 0]:[lindex $bits end]\] "
    }
    lappend declarations "  [get_property $port direction] $range$name;"
    lappend connections ".$name\($name\)"
  }
  $ports finish
  set wrapper [file tempfile path .v]
  puts $wrapper "module esm_view ([join [lmap line $declarations {lindex [string trim $line ";"] end}] {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  esm u_view ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $path
  file delete $path
  link_design esm_view
  set ::clock_tree_built 0
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  measure
  puts "finished"
  exit
}

# both sessions at each corner, and the comparison
proc session {command role corner} {
  set ::env(MATCH_ROLE) $role
  set ::env(MATCH_CORNER) $corner
  catch {exec {*}$command -no_init -no_splash -exit [info script] 2>@1} output
  set times {}
  set finished 0
  foreach line [split $output \n] {
    if {[regexp {^time (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> port clock kind edge value]} {
      dict set times [list $port $clock $kind $edge] $value
    }
    if {$line eq "finished"} {
      set finished 1
    }
  }
  if {!$finished} {
    puts "FAIL $corner: the $role session stopped early"
    foreach line [lrange [split [string trim $output] \n] end-5 end] {
      puts "  $line"
    }
    return ""
  }
  return $times
}

set failed 0
set sta [auto_execok sta]
if {$sta eq ""} {
  puts "FAIL no sta on the PATH for the view sessions"
  puts FAIL
  exit 1
}
foreach corner {SS TT FF} {
  set view $views/esm_[string tolower $corner].lib
  set missing {}
  foreach file [list $def $spef_dir/$corner.spef $view] {
    if {![file exists $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    puts "FAIL $corner: [join $missing {, }] missing"
    set failed 1
    continue
  }
  set layout [session [info nameofexecutable] layout $corner]
  set model [session $sta view $corner]
  if {$layout eq "" || $model eq ""} {
    set failed 1
    continue
  }

  # one line for each port, at its largest difference
  set worst {}
  foreach key [lsort -unique [concat [dict keys $layout] [dict keys $model]]] {
    set port [lindex $key 0]
    set what [join [lrange $key 1 end] " "]
    if {![dict exists $layout $key] || ![dict exists $model $key]} {
      set side [expr {[dict exists $layout $key] ? "the layout" : "the view"}]
      dict lappend worst $port [list 1e9 "$what is timed only in $side"]
      continue
    }
    set difference [expr {[dict get $model $key] - [dict get $layout $key]}]
    dict lappend worst $port [list [expr {abs($difference)}] \
      [format "%s %.1f ps in the view, %.1f in the layout" $what [dict get $model $key] [dict get $layout $key]]]
  }
  set compared 0
  set over 0
  dict for {port rows} $worst {
    lassign [lindex [lsort -real -decreasing -index 0 $rows] 0] difference text
    set verdict [expr {$difference <= $tolerance ? "ok" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr over
    }
    incr compared
    puts "$verdict $corner $port: $text"
  }
  if {$compared == 0} {
    puts "FAIL $corner: no port was timed"
    set failed 1
  }
  puts "[expr {$over ? "FAIL" : "ok"}] $corner: $compared ports compared, $over differ by more than $tolerance ps"
  set failed [expr {$failed || $over}]
}
puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
