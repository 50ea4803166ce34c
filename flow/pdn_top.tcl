# Top power grid

source [file join [file dirname [info script]] common.tcl]

read_physical
load_stage $build_dir/2_floorplan.odb
set row_height [to_um [[[lindex [[block] getRows] 0] getSite] getHeight]]

# Connect supply pins of cells, SRAMs and partitions
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on M1, doubled on M2 as in the kit's own grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins

# Lay M5 and M6 straps over the own rows and SRAMs, M7 straps over the whole die
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.128 -pitch $m7_pitch -offset 1.0

# The kit's V6 cuts need 45 nm of spacing, and pdngen's default arrays leave 34
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $m7_cut_pitch $m7_cut_pitch]

# Join the partitions' M6 supply pins to the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells txhm_chan \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch [list $m7_cut_pitch $m7_cut_pitch]

# Join the SRAMs' M4 supply pins to M5 straps laid over them
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width $m5_width -spacing 0.072 -pitch [expr {$m5_pitch / 2.0}] -offset 0.300
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch [list $m7_cut_pitch $m7_cut_pitch]
pdngen

# Check the grid before placement
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage 3_pdn
