# Partition power grid: rails on M1 and M2, straps on M5 as the top's hook

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps are the partition's supply pins, so the top reaches them
# from M6 wherever its straps cross the abstract.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The macros' supply pins are M4 bars across their width; the M5 straps
# pass over them and drop vias where they cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {2 2 2 2} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Wider straps across the macros. A macro draws its current through the
# one or two strap pairs that cross it, and the 0.12 um strap between two
# of the top's feed rows sets most of its static drop. A level can widen
# those straps (MACRO_STRAP_WIDTH, from the M5 width table and at most the
# deck's 0.48 um), with a via onto each M4 bar every 0.144 um across the new
# metal. The via's M4 cover is 0.104 um wide and only 0.024 um tall, so its
# copies stand apart on M4 by the deck's 0.040 um (M4.S.2): at 0.12 um the
# 0.016 um gaps between them gave 1,864 markers in the top's sign-off run on
# tiles built that way (R50). M5 takes rectangles only, so a strap widens over its whole length.
# The VDD strap grows east and the VSS strap west, so each pair keeps its
# gap and the top's feed points stay on their straps. The added metal is
# not part of the supply pins.
if {[info exists ::env(MACRO_STRAP_WIDTH)]} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set m5 [[ord::get_db_tech] findLayer M5]
  set width [expr {round($::env(MACRO_STRAP_WIDTH) * $units)}]
  set via_pitch [expr {round(0.144 * $units)}]
  set bar_end [expr {round(0.2 * $units)}]
  set straps [dict create]
  set vias {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach net {VDD VSS} {
      foreach wire [[$block findNet $net] getSWires] {
        foreach strap [$wire getWires] {
          if {[$strap isVia] || [$strap getTechLayer] ne $m5
              || [$strap xMin] < [$box xMin] || [$strap xMax] > [$box xMax]} {
            continue
          }
          if {$net eq "VDD"} {
            set x0 [$strap xMin]
            set x1 [expr {$x0 + $width}]
            set step $via_pitch
          } else {
            set x1 [$strap xMax]
            set x0 [expr {$x1 - $width}]
            set step [expr {-$via_pitch}]
          }
          dict set straps [list $wire $x0 [$strap yMin] $x1 [$strap yMax]] 1

          # copies of each bar's via across the new metal
          foreach via [$wire getWires] {
            if {![$via isVia]} {
              continue
            }
            set master [$via getBlockVia]
            lassign [$via getViaXY] x y
            if {$master eq "NULL" || [$master getTopLayer] ne $m5 || $x < [$strap xMin] || $x > [$strap xMax]
                || $y < [$box yMin] || $y > [$box yMax]} {
              continue
            }
            for {set shift $step} {abs($shift) <= $width - [$strap getDX]} {incr shift $step} {
              if {$x + $shift > [$box xMin] + $bar_end && $x + $shift < [$box xMax] - $bar_end} {
                lappend vias [list $wire $master [expr {$x + $shift}] $y]
              }
            }
          }
        }
      }
    }
  }
  foreach strap [dict keys $straps] {
    odb::dbSBox_create {*}[linsert $strap 1 $m5] STRIPE
  }
  foreach via $vias {
    odb::dbSBox_create {*}$via STRIPE
  }
}
