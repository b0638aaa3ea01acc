# Cell counts and the Vt mix of the loaded design

proc report_cells {path} {
  set counts [dict create cells 0 flops 0 buffers 0 ties 0 macros 0 taps 0 LVT 0 RVT 0 SLVT 0]
  set area 0.0
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {$type in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      dict incr counts ${vt}VT
    }
    if {[string match TIE* $name]} {
      dict incr counts ties
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      dict incr counts buffers
    } else {
      dict incr counts cells
      if {[$master isSequential]} {
        dict incr counts flops
      }
    }
  }
  set all [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
  set channel [open $path w]
  puts $channel [format "standard_cells %d (buffers and ties aside)" [dict get $counts cells]]
  puts $channel [format "flops %d" [dict get $counts flops]]
  puts $channel [format "buffers_inverters %d" [dict get $counts buffers]]
  puts $channel [format "ties %d" [dict get $counts ties]]
  puts $channel [format "all_standard_cells %d" $all]
  puts $channel [format "cell_area_um2 %.1f" $area]
  puts $channel [format "macros %d" [dict get $counts macros]]
  puts $channel [format "taps %d" [dict get $counts taps]]
  foreach vt {LVT RVT SLVT} {
    puts $channel [format "%s %d %.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($all, 1)}]]
  }
  close $channel
  return [expr {double([dict get $counts SLVT]) / max($all, 1)}]
}
