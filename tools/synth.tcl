# gatesyn tools/synth.tcl NETLIST FILE_LIST SDC STAGES_DIR
lassign $argv netlist file_list sdc stages

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LVT first: it sets the flops and the buffers, RVT follows for slack recovery.
# The SRAM views come last, since the first file gives the time unit.
foreach vt {L R} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}

# cells without a scan twin, weak drives and the scan cells themselves
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG*}

# source files, one a line; +incdir+ and -I give include folders
set sources {}
set include_dirs {}
set list_dir [file dirname $file_list]
set handle [open $file_list]
foreach line [split [read $handle] \n] {
  regsub {(//|#).*$} $line {} line
  foreach word $line {
    if {[regexp {^\+incdir\+(.*)$} $word -> dirs]} {
      foreach dir [split [string trimright $dirs +] +] { lappend include_dirs $dir }
    } elseif {[regexp {^-I(.+)$} $word -> dir]} {
      lappend include_dirs $dir
    } else {
      lappend sources $word
    }
  }
}
close $handle

set read_args {}
foreach dir $include_dirs { lappend read_args -include $dir }
read_rtl -top esm {*}$read_args {*}$sources

# KEEP_UNITS keeps the named units as modules of their own, to count their cells
if {[info exists ::env(KEEP_UNITS)] && $::env(KEEP_UNITS) ne ""} {
  set_keep_hierarchy $::env(KEEP_UNITS)
}

# registers keep their names and stay, so that the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /

# The SDC reads only below its own folder and those named here: sign-off's
# helper, and the folder of the design file that gives clk's period.
set_thread_count 8
read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(ESM_DESIGN)] $sdc

synthesize -effort high -stages $stages
report_results
report_cell_usage
write_netlist $netlist
