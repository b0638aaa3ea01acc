# Top power grid: rails and M5 straps for the top's own rows, M6 straps
# down to the partitions' M5 straps, and an M7 to M9 mesh under the bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Every strap pair has a VDD and a VSS strap. The pitches and widths are
# derived from the static drop budget in the top level's power section.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 3.0
# M8 and M9 carry no signals. Their straps stand at the deck's widest
# spacing rule (1 um beside an edge over 1 um long) at half the M7 pitch,
# so that a 16 um bump pad lands on three straps of its net on each layer:
# at 10.8 um it met one or two, and the flow's drop estimate read 2.65%
# (VDD) and 3.07% (VSS) against the top's 2.0%.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs the cuts of its via arrays above M6 at the cut layer's
# default spacing, which the DRC deck refuses (V6 to V8). The cut pitches
# below leave the spacing the deck wants.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: the core grid stops at each partition's halo, so the
# partition's own grid lays M6 strap pairs across it at the core pitch,
# dropping vias onto its M5 straps, which are its supply pins, and M7 at
# half the core pitch to carry the current up to M8. One pair straddles the
# partition's middle, since the sign-off solver draws a partition's current
# at the middle of each supply pin; the others stand a whole pitch apart
# from it on both sides (partition_strap_rows in flow/plan_fcc_top.py gives
# the same rows, which the pass-through bus pins keep off). With only the
# middle pair, each tile was fed from one row, 53 um from its north and
# south edges. pdngen counts the offset from 0.144 um below the abstract's
# keep-out edge, and the pair's VDD strap lies 0.336 um below its centre.
foreach master {fcc_tile fcc_alloc} {
  set height [expr {double([[[ord::get_db] findMaster $master] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set first [expr {fmod($height / 2, 8.64)}]
  if {$first < 0.6} {
    set first [expr {$first + 8.64}]
  }
  set offset [expr {$first - 0.336 + 0.144}]
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master \
    -orient {R0 MY MX R180} -halo {1.08 1.08 1.08 1.08}
  add_pdn_stripe -grid $master -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset $offset
  add_pdn_stripe -grid $master -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
  add_pdn_connect -grid $master -layers {M5 M6}
  add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $master -layers {M7 M8} -cut_pitch 0.078
}

pdngen

# Stop if a partition's middle lacks its M6 pair, as it would after a change
# of the offset rule above.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fcc_tile fcc_alloc}} {
    continue
  }
  set box [$inst getBBox]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach net {VDD VSS} {
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach strap [$swire getWires] {
        if {![$strap isVia] && [[$strap getTechLayer] getName] eq "M6"
            && [$strap xMin] <= $middle_x && $middle_x <= [$strap xMax]
            && abs(([$strap yMin] + [$strap yMax]) / 2 - $middle_y) < 0.25 * $units} {
          set found 1
        }
      }
    }
    if {!$found} {
      error "no $net M6 strap on the middle of [$inst getName]"
    }
  }
}
