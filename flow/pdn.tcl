# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_height [expr {double([$core dy]) / $dbu}]

# standard-cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -spacing 4.0 -pitch 90.0 -offset 20.0
# The straps across the core stop 10 um short of the north edge straps.
# TopMetal2 wider than 5 um needs 5 um of spacing.
set across_count [expr {int(floor(($core_height - 46.0 - 10.0 - 21.0 - 90.0) / 120.0)) + 1}]
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 6.0 -pitch 120.0 -offset 90.0 \
  -number_of_straps $across_count

# edge straps along the south and north core edges, which carry the taps
set edge_width 20.0
set edge_spacing 5.0
set edge_pitch [expr {2 * ($edge_width + $edge_spacing)}]
set south_center [expr {1.0 + $edge_width / 2}]
set north_center [expr {$core_height - 1.0 - $edge_width / 2 - $edge_width - $edge_spacing}]
add_pdn_stripe -grid core -layer TopMetal2 -width $edge_width -spacing $edge_spacing \
  -pitch $edge_pitch -offset $south_center -number_of_straps 1 -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $edge_width -spacing $edge_spacing \
  -pitch $edge_pitch -offset $north_center -number_of_straps 1 -starts_with GROUND \
  -allow_out_of_core

# Each rail needs a few cuts only, so the stacks to Metal1 are kept narrow
# to leave the Metal2 to Metal4 tracks under the straps free.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 straps across the Metal4 supply pins of every macro in use
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
