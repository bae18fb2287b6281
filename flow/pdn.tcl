add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: rails on M1 and M2, straps on M5, M6 and M7; the M7 straps
# are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0

# denser M7 over the SRAMs of the outline (M7_STRAPS)
source [file join [file dirname [info script]] $::env(M7_STRAPS)]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via array between M6 and M7 puts cuts 34 nm apart, under the
# 45 nm that the rules ask
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAMs: M5 straps across their M4 supply pins, joined to the M6 straps
# above. At the core's pitch of 2.7 um the 6 um tall MCS SRAM dropped 2.5%
# at its pins in a first estimate, at 1.08 um 1.2%.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram_256x64} -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.4
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Only one M6 strap of each net crosses the 6 um tall MCS SRAM, so its
# current runs up to 5 um along M5. Straps of 0.312 um there took 1.9 mV off
# its drop.
define_pdn_grid -name mcs -voltage_domains CORE -macro \
  -cells fakeram7_64x28 -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid mcs -layer M5 -width 0.312 -spacing 0.072 -pitch 1.08 -offset 0.4
add_pdn_connect -grid mcs -layers {M4 M5}
add_pdn_connect -grid mcs -layers {M5 M6}
