# Taps and power grid
set stage_input 2_3_macros.odb
source flow/open.tcl

# Taps
# Every SRAM stands flush with a core edge or with 17 um or more of rows beside it,
# so no row segment is too short to hold a tap.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1/M2 rails, M5/M6 straps as the platform's grid, sparse M7, and an M8/M9 mesh with the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cut pitches break the deck's via spacing above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The SRAMs' supply pins are horizontal M4 stripes. The core grid's M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x34 fakeram7_256x32} \
  -orient {R0 MY} -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M8 and M9 carry no resistance in the platform, which stops the flow's own drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-4
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-4

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $flow_dir/2_4_pdn.odb
