# Supply grid: M1 and M2 rails, M7 straps that land on the pipes' M6 pins, M8 and
# M9 across the top with the M9 straps wider over the SRAM columns

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Half a pitch between the straps of the two nets
proc pair_spacing {width pitch} {
  return [expr {$pitch / 2.0 - $width}]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset \
  -spacing [pair_spacing $m7_width $m7_pitch]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
  -spacing [pair_spacing $m8_width $m8_pitch]

# M9 in two runs: wide straps over the SRAM columns, where about 3 W/mm2 is drawn,
# and the standard width over the pipes.
set sram_pairs [expr {int(ceil(($sram_east - $core_margin_x) / $m9_pitch))}]
add_pdn_stripe -grid core -layer M9 -width $m9_sram_width -pitch $m9_pitch -offset $m9_offset \
  -spacing [pair_spacing $m9_sram_width $m9_pitch] -number_of_straps $sram_pairs
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -offset [expr {$m9_offset + $sram_pairs * $m9_pitch}] \
  -spacing [pair_spacing $m9_width $m9_pitch]

add_pdn_connect -grid core -layers {M1 M2}
# The stack holds a V6 cut like the M6 to M7 connections, so it takes their pitch.
# One cut a level: a stack as wide as the M7 strap leaves a 0.51 um M3 pad on
# every rail under it, which closes about five of the vertical M3 tracks
# under each strap (one strap every 2.592 um), and 43 of the 45 markers left
# after the top's last guides iteration were M3 signal wires against those
# pads. A one-cut pad is 0.04 um wide. Each stack carries a few uA of the
# top's cells, so its 66 ohm from M2 to M7 adds little drop.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $m6_m7_cut_pitch -max_columns 1
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Pipes: their M6 straps are their supply pins, met by our M7 straps.
define_pdn_grid -name pipe -macro -cells $pipe_master -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_grid_halo_y $macro_halo_x $macro_grid_halo_y]
add_pdn_connect -grid pipe -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAMs: their supply pins are M4 bars across the macro, so M5 and M6 straps
# over each one carry them up to the M7 straps.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_grid_halo_y $macro_halo_x $macro_grid_halo_y]
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -pitch $sram_m5_pitch \
  -offset $sram_m5_offset -spacing $sram_m5_spacing
add_pdn_stripe -grid sram -layer M6 -width $sram_m6_width -pitch $sram_m6_pitch \
  -offset $sram_m6_offset -spacing $sram_m6_spacing
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# Rails and their via stacks up to M7. Stacks repeat every M7 pitch along a
# rail, so a longer stretch without one (or a rail with none) is a rail that a
# macro grid's halo has cut off.
proc check_rail_stacks {limit} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $limit]
  set faults {}
  foreach name {VDD VSS} {
    set rails {}
    set bottoms [dict create]
    set tops [dict create]
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {![$box isVia]} {
          if {[$box getWireShapeType] eq "FOLLOWPIN" && [[$box getTechLayer] getName] eq "M2"} {
            lappend rails [list [$box xMin] [$box xMax] $y]
          }
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers "[[$via getBottomLayer] getName][[$via getTopLayer] getName]"
        if {$layers eq "M2M3"} {
          dict lappend bottoms $y $x
        } elseif {$layers eq "M6M7"} {
          dict set tops $x,$y 1
        }
      }
    }
    foreach rail $rails {
      lassign $rail west east y
      set points [list $west]
      if {[dict exists $bottoms $y]} {
        foreach x [lsort -integer [dict get $bottoms $y]] {
          if {$x >= $west && $x <= $east && [dict exists $tops $x,$y]} {
            lappend points $x
          }
        }
      }
      lappend points $east
      set stacks [expr {[llength $points] - 2}]
      foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        if {$stacks == 0 || $b - $a > $reach} {
          lappend faults [format "%s rail at y %.3f: %d stacks, none over x %.3f..%.3f um" $name \
            [ord::dbu_to_microns $y] $stacks [ord::dbu_to_microns $a] [ord::dbu_to_microns $b]]
          break
        }
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] rails without a via stack to M7 within $limit um:\n[join $faults \n]"
  }
}
check_rail_stacks [expr {2 * $m7_pitch}]
