add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The mesh goes up to M9, where the supply pins are, so that the bumps feed every partition and SRAM
# through the thick layers. M8 and M9 carry no signals at the top and are half covered.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -pitch $m5_pitch -offset 1.5
add_pdn_stripe -grid top -layer M6 -width $m6_width -pitch $m6_pitch -offset 1.504
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset 1.6
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -offset 1.6
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The stock via arrays above M6 break the kit's cut spacing, so the cut pitch is set here.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# PARTITIONS
# A partition's supply pins are its M6 straps, joined from the top's M7 straps that cross it.
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $partition_pattern [$inst getName]]} {
    lappend partition_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -macro -name partitions -cells [lsort -unique $partition_masters] -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAMS
# SRAM supply pins are M4 rails across the macro. Dense M5 straps over each SRAM take them up to the
# core grid's M6. The core grid's M5 straps stop a row short of an SRAM's south and north edges: where
# an SRAM stood off the row grid, a core strap ended 8 nm from an SRAM strap of the other supply (four
# M5 spacing markers at u_stream.u_fifo0.u_sram_high once the partition outline was 0.54 um shorter).
define_pdn_grid -macro -name srams -cells $sram_master -voltage_domains CORE \
    -halo [list 0 $sram_grid_halo_y 0 $sram_grid_halo_y]
add_pdn_stripe -grid srams -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 0.54
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
