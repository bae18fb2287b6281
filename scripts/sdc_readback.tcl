# openroad -exit scripts/sdc_readback.tcl, from the project's root, with
# ESM_DESIGN (the design file whose clk period the constraints read); VIEWS
# may be set in the environment.

set platform $::env(FLOW_HOME)/platforms/asap7
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/esm/views"}]
set modes {func shift}
set corners {SS TT FF}
set macros {fakeram_256x128 fakeram_256x64 fakeram7_64x28}

# the commands of the SDC standard, and Tcl's list, which write_sdc uses
set sdc_commands {
  all_clocks all_inputs all_outputs all_registers current_design current_instance
  get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
  create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_sense set_clock_transition
  set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell
  set_false_path set_fanout_load set_ideal_latency set_ideal_network set_ideal_transition
  set_input_delay set_input_transition set_load set_logic_dc set_logic_one set_logic_zero
  set_max_area set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow
  set_max_transition set_min_capacitance set_min_delay set_min_pulse_width
  set_multicycle_path set_operating_conditions set_output_delay set_port_fanout_number
  set_propagated_clock set_resistance set_sense set_timing_derate set_units
  set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
  set_wire_load_selection_group list
}

# The kit's clock gates carry the rising CLK to GCLK delay only in their
# unconditional arc, beside a falling-only arc conditioned on ENA + !ENA*SE.
# OpenSTA drops the unconditional arc when that condition is constant 1, so a
# gate held open by its test enable passes no rising edge. Sign-off times the
# registers behind such gates, so the project's session reads copies in which
# that arc has no condition, kept in a folder of its own until it exits.
proc mended_liberty {file} {
  global mended
  if {![info exists mended]} {
    set mended [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] esm_readback_[pid]]
    file mkdir $mended
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {[string match "*cell (ICG*" $text] && !$count} {
    puts [list readback fault "[file tail $file]: no conditional clock gate arc to mend"]
  }
  set copy [file join $mended [file tail $file]]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

proc read_libraries {{mend 0}} {
  global platform corners macros
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
      foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                     OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib} {
        set file $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        if {$mend && [string match SEQ_* $group]} {
          set file [mended_liberty $file]
        }
        read_liberty -corner $corner $file
      }
    }
    foreach macro $macros {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

proc read_parasitics {} {
  global views corners
  foreach corner $corners {
    read_spef -corner $corner $views/esm_[string tolower $corner].spef
  }
}

# The edges at which a register's checks and outputs are timed: those of the
# setup and clock-to-output arcs from its clock pin.
proc active_edges {pin} {
  global active
  set cell [lindex [get_lib_cells -of_objects [get_cells -of_objects $pin]] 0]
  set port [get_property $pin lib_pin_name]
  set key "[get_name $cell] $port"
  if {![info exists active($key)]} {
    set edges {}
    foreach set [$cell timing_arc_sets] {
      if {[get_name [$set from]] ne $port || [$set role] ni {setup {Reg Clk to Q} {Latch En to Q}}} continue
      foreach arc [$set timing_arcs] {
        lappend edges [$arc from_edge_name]
      }
    }
    set active($key) [lsort -unique $edges]
  }
  return $active($key)
}

proc clock_arrives {pin edge} {
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  set found 0
  while {!$found && [$paths has_next]} {
    set found [string match "*(clock *" [[$paths next] tag]]
  }
  $paths finish
  return $found
}

# every register whose clock pin sees no clock at one of its active edges
proc count_registers {} {
  sta::worst_slack_cmd max
  set total 0
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    incr total
    set edges [active_edges $pin]
    if {![llength $edges]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    foreach edge $edges {
      if {![clock_arrives $pin $edge]} {
        lappend unclocked [get_full_name $pin]
        break
      }
    }
  }
  puts [list readback registers $total [expr {$total - [llength $unclocked]}]]
  foreach pin [lrange [lsort $unclocked] 0 4] {
    puts [list readback unclocked $pin]
  }
}

# worst slack of each path group at each corner, and of each port over all
proc measure {} {
  global corners
  foreach corner $corners {
    foreach {delay check} {max setup min hold} {
      sta::redirect_string_begin
      report_checks -scenes $corner -path_delay $delay -format slack_only -digits 3
      set text [sta::redirect_string_end]
      foreach line [split $text \n] {
        if {[regexp {^(\S.*?)\s+(-?[0-9]+\.[0-9]+)$} $line -> group slack]} {
          puts [list readback slack "$corner $check $group" $slack]
        }
      }
    }
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    foreach delay {max min} {
      set slack [get_property $port slack_$delay]
      if {[string is double -strict $slack]} {
        set slack [format %.3f $slack]
      }
      puts [list readback slack "port [get_full_name $port] $delay" $slack]
    }
  }
}

# the layout with the project's constraints, as sign-off reads them
if {[info exists ::env(READBACK_ROLE)] && $::env(READBACK_ROLE) eq "project"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  read_libraries 1
  read_def $views/esm.def
  read_parasitics
  set ::clock_tree_built 1
  read_sdc constraints/esm_$::env(READBACK_MODE).sdc
  set_propagated_clock [all_clocks]
  # the port loads set after the parasitics count only once these are read again
  read_parasitics
  measure
  count_registers
  file delete -force $mended
  puts finished
  exit
}

# the views as a receiving team reads them, in a timer of their own
if {[info exists ::env(READBACK_ROLE)] && $::env(READBACK_ROLE) eq "handoff"} {
  read_libraries
  read_verilog $views/esm.v
  link_design esm
  sta::redirect_string_begin
  set failed [catch {read_sdc $views/esm_$::env(READBACK_MODE).sdc} message]
  set text [sta::redirect_string_end]
  foreach line [split [string trim $text] \n] {
    if {$line ne ""} {
      puts [list readback message $line]
    }
  }
  if {$failed} {
    puts [list readback message "read_sdc stopped: $message"]
    exit
  }
  read_parasitics
  measure
  count_registers
  puts finished
  exit
}

# every command of a file, by line, with the commands nested in it
proc lint {file} {
  global sdc_commands
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set faults {}
  set command ""
  set number 0
  foreach line $lines {
    incr number
    if {$command eq ""} {
      set first $number
    }
    append command $line \n
    if {[string index $line end] eq "\\" || ![info complete $command]} continue
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string index $text 0] eq "#"} continue
    regexp {^(\S+)} $text -> word
    set words [list $word {*}[lmap {match nested} [regexp -all -inline {\[\s*([A-Za-z_][A-Za-z0-9_:]*)} $text] {set nested}]]
    foreach word [lsort -unique $words] {
      if {$word ni $sdc_commands} {
        lappend faults "line $first: $word is not an SDC command"
      }
    }
  }
  return $faults
}

proc session {command role mode} {
  set ::output($role,$mode) ""
  set ::env(READBACK_ROLE) $role
  set ::env(READBACK_MODE) $mode
  set pipe [open |[list {*}$command -no_init -no_splash -threads 1 -exit [info script] 2>@1] r]
  fconfigure $pipe -blocking 0
  fileevent $pipe readable [list collect $pipe $role,$mode]
  incr ::running
}

proc collect {pipe key} {
  append ::output($key) [read $pipe]
  if {[eof $pipe]} {
    fconfigure $pipe -blocking 1
    catch {close $pipe}
    incr ::running -1
  }
}

set sta [auto_execok sta]
if {$sta eq ""} {
  puts "FAIL no sta on the PATH for the hand-off sessions"
  puts FAIL
  exit 1
}

set failed 0
set running 0
set started {}
foreach mode $modes {
  set files [list $views/esm.def $views/esm.v $views/esm_$mode.sdc constraints/esm_$mode.sdc]
  foreach corner $corners {
    lappend files $views/esm_[string tolower $corner].spef
  }
  set missing {}
  foreach file $files {
    if {![file exists $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    puts "FAIL $mode: [join $missing {, }] missing"
    set failed 1
    continue
  }
  foreach fault [lint $views/esm_$mode.sdc] {
    puts "FAIL $mode: esm_$mode.sdc $fault"
    set failed 1
  }
  set handle [open $views/esm_$mode.sdc]
  set text [read $handle]
  close $handle
  set references [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text]
  foreach pair [lsort -unique [lmap {match clock pin} $references {list $clock $pin}]] {
    puts "note $mode: the [lindex $pair 0] port delays count from [lindex $pair 1]"
  }
  session [info nameofexecutable] project $mode
  session $sta handoff $mode
  lappend started $mode
}
while {$running} {
  vwait running
}

foreach mode $started {
  set result {}
  set registers {}
  set unclocked {}
  foreach role {project handoff} {
    set found 0
    foreach line [split $output($role,$mode) \n] {
      if {[string match "readback *" $line]} {
        lassign $line - kind key value
        switch $kind {
          message {
            puts "FAIL $mode: esm_$mode.sdc read with a message: $key"
            set failed 1
          }
          fault {
            puts "FAIL $mode: $key"
            set failed 1
          }
          registers {
            dict set registers $role [list $key $value]
          }
          unclocked {
            dict lappend unclocked $role $key
          }
          default {
            dict set result $key $role $value
          }
        }
      }
      if {$line eq "finished"} {
        set found 1
      }
    }
    if {!$found} {
      puts "FAIL $mode: the $role session stopped early"
      foreach line [lrange [split [string trim $output($role,$mode)] \n] end-5 end] {
        puts "  $line"
      }
      set failed 1
    }
  }

  # every register clocked at its active edges, with either file
  foreach role {project handoff} {
    set file [expr {$role eq "project" ? "constraints/esm_$mode.sdc" : "esm_$mode.sdc"}]
    if {![dict exists $registers $role]} {
      puts "FAIL $mode: no register count with $file"
      set failed 1
      continue
    }
    lassign [dict get $registers $role] total clocked
    if {$total == 0} {
      puts "FAIL $mode: no register found with $file"
      set failed 1
    } elseif {$clocked == $total} {
      puts "ok $mode: all $total registers have an active clock edge with $file"
    } else {
      set names [expr {[dict exists $unclocked $role] ? [dict get $unclocked $role] : {}}]
      puts "FAIL $mode: [expr {$total - $clocked}] of $total registers have no active clock edge with $file, among them [join $names {, }]"
      set failed 1
    }
  }
  if {[llength [lsort -unique [lmap counts [dict values $registers] {lindex $counts 0}]]] > 1} {
    puts "FAIL $mode: the two sessions count different registers"
    set failed 1
  }

  # the worst setup and hold at each corner, then every group and port
  set differ 0
  foreach corner $corners {
    foreach check {setup hold} {
      set worst {}
      dict for {key values} $result {
        if {[lrange $key 0 1] ne [list $corner $check]} continue
        foreach role {project handoff} {
          if {[dict exists $values $role]} {
            set slack [dict get $values $role]
            if {![dict exists $worst $role] || $slack < [dict get $worst $role]} {
              dict set worst $role $slack
            }
          }
        }
      }
      if {[dict size $worst] < 2} {
        puts "FAIL $mode $corner: no $check slack with both constraints"
        set failed 1
        continue
      }
      set verdict [expr {[dict get $worst project] eq [dict get $worst handoff] ? "ok" : "FAIL"}]
      puts [format "%s %s %s worst %s slack: %s ps with constraints/esm_%s.sdc, %s with esm_%s.sdc" \
        $verdict $mode $corner $check [dict get $worst project] $mode [dict get $worst handoff] $mode]
    }
  }
  dict for {key values} $result {
    foreach role {project handoff} {
      set $role none
      if {[dict exists $values $role]} {
        set $role [dict get $values $role]
      }
    }
    if {$project ne $handoff} {
      if {[incr differ] <= 20} {
        puts "FAIL $mode $key: $project ps with constraints/esm_$mode.sdc, $handoff with esm_$mode.sdc"
      }
    }
  }
  if {$differ > 20} {
    puts "FAIL $mode: [expr {$differ - 20}] more slacks differ"
  }
  puts "[expr {$differ ? "FAIL" : "ok"}] $mode: [dict size $result] slacks compared, $differ differ"
  set failed [expr {$failed || $differ}]
}
puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
