# Every logic cell must lie within 150 um of a spare-cell group, measured
# between centres. A group's centre is the mean of its cells' centres.

set build $::env(FLOW_BUILD)
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build/final.odb"}]
if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_limit 150.0
set share_target 2.0

# GROUPS
# A spare whose output drives a net, or whose input has left its group's tie
# nets (an input that adds gate area to a net against an antenna ratio), has
# been taken into use by a metal-only fix. It counts as a logic cell from then
# on, and no longer as a spare.
set groups {}
set spare_cells 0
set standard_cells 0
set used_spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] ne "CORE"} continue
  incr standard_cells
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[string match sg13g2_tie* [$master getName]] || [$iterm getNet] eq "NULL"} continue
    if {[$iterm isOutputSignal] || ([$iterm isInputSignal] && ![string match spare_${group}_* [[$iterm getNet] getName]])} {
      set used 1
    }
  }
  if {$used} {
    dict lappend used_spares $group [$inst getName]
    continue
  }
  incr spare_cells
  set box [$inst getBBox]
  dict lappend groups $group [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
if {![dict size $groups]} {
  puts "FAIL no spare cells in $database"
  exit 1
}

# TIES AND SUPPLIES
# A spare is of use to a metal-only fix only with its supplies joined and
# every input tied.
set loose 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" || [$iterm isOutputSignal]} continue
    if {$loose < 5} {
      puts "FAIL [$inst getName] has pin [[$iterm getMTerm] getName] unconnected"
    }
    incr loose
  }
}
if {$loose} {
  puts "spare check: FAIL, $loose spare pins unconnected"
  exit 1
}
set centres {}
dict for {group points} $groups {
  set x 0.0
  set y 0.0
  foreach {point_x point_y} $points {
    set x [expr {$x + $point_x}]
    set y [expr {$y + $point_y}]
  }
  set count [expr {[llength $points] / 2}]
  lappend centres [expr {$x / $count}] [expr {$y / $count}]
}

# DISTANCES
# Logic cells leave out fill, decap, taps, antenna diodes and ties, which are
# not of their LEF class CORE, or are ties by name.
set limit [expr {$reach_limit * $dbu}]
set logic_cells 0
set worst 0.0
set worst_cell ""
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] ne "CORE"} continue
  if {[string match sg13g2_tie* [$master getName]]} continue
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]
      && (![dict exists $used_spares $group] || [$inst getName] ni [dict get $used_spares $group])} continue
  incr logic_cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  foreach {centre_x centre_y} $centres {
    set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      # A group this near cannot make the worst case.
      if {$nearest <= $limit / 2} break
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
  if {$nearest > $limit} {
    if {$outside < 5} {
      puts [format "FAIL %s at (%.1f, %.1f) um is %.1f um from the nearest spare group" \
        [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$nearest / $dbu}]]
    }
    incr outside
  }
}

# REPORT
# The share counts the placed standard cells, fill and decap aside.
set share [expr {100.0 * $spare_cells / $standard_cells}]
puts [format "spare groups %d, spare cells %d, %.2f%% of %d standard cells (target about %.0f%%)" \
  [dict size $groups] $spare_cells $share $standard_cells $share_target]
set used_count 0
dict for {group names} $used_spares {
  incr used_count [llength $names]
}
puts [format "spare cells in use %d, in %d groups; groups with every cell free %d" \
  $used_count [dict size $used_spares] [expr {[dict size $groups] - [dict size $used_spares]}]]
puts [format "logic cells %d, farthest %.1f um from a spare group (%s), limit %.0f um" \
  $logic_cells [expr {$worst / $dbu}] $worst_cell $reach_limit]
if {$outside} {
  puts "spare check: FAIL, $outside logic cells beyond $reach_limit um"
  exit 1
}
puts "spare check: passed"
