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

# SRAM pin columns
# An M5 strap over an SRAM's pin column leaves the router no way up from the pins: in full-1
# the pairs across port 0's and port 6's columns took about 1,600 shorts and spacing faults.
# Moving the whole grid to clear them put a pair against the L's inner corner, which global
# route could not clear (113 overflows in full-2). So the grid keeps its offset and each strap
# that comes within m5_strap_clearance of a pin column is cut over that SRAM and its halo,
# with the M4-M5 and M5-M6 vias on the cut part. scripts/check_floorplan.tcl holds the result.
proc cut_m5_over_pin_columns {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set m5 [[[ord::get_db] getTech] findLayer M5]
  set clearance [expr {round($::m5_strap_clearance * $dbu)}]
  set halo [expr {round($::macro_halo * $dbu)}]
  set cuts 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set columns {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set box [$iterm getBBox]
      dict set columns [$box xMin] [$box xMax]
    }
    set macro [$inst getBBox]
    set y0 [expr {[$macro yMin] - $halo}]
    set y1 [expr {[$macro yMax] + $halo}]
    dict for {cx0 cx1} $columns {
      set x0 [expr {$cx0 - $clearance}]
      set x1 [expr {$cx1 + $clearance}]
      foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
          set straps {}
          set vias {}
          foreach box [$swire getWires] {
            if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
            if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
            if {[$box isVia]} {
              set via [$box getTechVia]
              if {$via eq "NULL"} {
                set via [$box getBlockVia]
              }
              if {[$via getBottomLayer] eq $m5 || [$via getTopLayer] eq $m5} {
                lappend vias $box
              }
            } elseif {[$box getTechLayer] eq $m5} {
              lappend straps $box
            }
          }
          set cut_spans {}
          foreach box $straps {
            lappend cut_spans [$box xMin] [$box xMax]
            set sx0 [$box xMin]
            set sx1 [$box xMax]
            set sy0 [$box yMin]
            set sy1 [$box yMax]
            set shape [$box getWireShapeType]
            set direction [$box getDirection]
            odb::dbSBox_destroy $box
            if {$sy0 < $y0} {
              odb::dbSBox_create $swire $m5 $sx0 $sy0 $sx1 $y0 $shape $direction
            }
            if {$sy1 > $y1} {
              odb::dbSBox_create $swire $m5 $sx0 $y1 $sx1 $sy1 $shape $direction
            }
            incr cuts
          }
          # Only the vias whose centre lies on a cut strap, inside the cut
          foreach box $vias {
            set vx [expr {([$box xMin] + [$box xMax]) / 2}]
            set vy [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$vy <= $y0 || $vy >= $y1} continue
            foreach {sx0 sx1} $cut_spans {
              if {$vx > $sx0 && $vx < $sx1} {
                odb::dbSBox_destroy $box
                break
              }
            }
          }
        }
      }
    }
  }
  puts "M5 strap segments cut over SRAM pin columns: $cuts"
}
cut_m5_over_pin_columns

# M8 and M9 carry no resistance in the platform, which stops the flow's own drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-4
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-4

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $flow_dir/2_4_pdn.odb
