source [file join $flow_dir macros_u.tcl]

# MCS store lowered, pins still facing the norm store
set mcs [macro u_mcs_store/u_sram]
$mcs setPlacementStatus PLACED
put $mcs $mcs_x [expr {$core_top - $mcs_height - $::env(MCS_TOP_GAP)}] MX
