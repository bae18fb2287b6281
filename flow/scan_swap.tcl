# Every flop but the two of the reset synchronizer becomes its scan twin
# (DFFHQN to SDFH, DFFLQN to SDFL, same drive and Vt). The scan input takes
# the flop's own data until the chains are stitched, so an unstitched
# netlist shifts nothing and needs no tie cells. Clock gates stay as they are.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} continue
  if {[string match {u_reset_sync[/\\]*} [$inst getName]]} continue
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }
  # The twin has two pins more, which swapMaster refuses: make a new
  # instance of the same name and move the nets across.
  set inst_name [$inst getName]
  $inst rename ${inst_name}_plain
  set scan [odb::dbInst_create $block $twin $inst_name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [[$inst findITerm D] getNet]
  odb::dbInst_destroy $inst
  incr swapped
}
utl::info FLW 901 "Swapped $swapped flops for their scan twins."

foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && ![string match {u_reset_sync[/\\]*} [$inst getName]]} {
    error "[$inst getName] has no scan twin"
  }
}
