# SPARE GROUPS FOR UNCOVERED CELLS (ECO)
# The placement stage lays spare groups on a grid over the rows. Repair and
# legalisation later move logic, and the sixth route left 255 logic cells up
# to 252 um from the nearest group, against the 150 um of the spare check.
# This step adds groups, with the placement stage's contents and ties, where
# logic cells lie beyond spare_topup_reach of every group. The new cells are
# placed at the nearest row and legalised with the ECO's own cells.
set spare_topup_reach 130.0
set spare_topup_logic {
  sg13g2_inv_1 sg13g2_buf_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1
  sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1
}
set spare_topup_tie_fanout 8

proc spare_topup {} {
  global spare_topup_reach spare_topup_logic spare_topup_tie_fanout
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$spare_topup_reach * $dbu}]

  # Existing groups: centre of each group's cells, as the spare check counts
  set points {}
  set last_index -1
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    dict lappend points $group [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set last_index [expr {max($last_index, $group)}]
  }
  set centres {}
  dict for {group coords} $points {
    set x 0.0
    set y 0.0
    foreach {px py} $coords {
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set n [expr {[llength $coords] / 2}]
    lappend centres [list [expr {$x / $n}] [expr {$y / $n}]]
  }

  # Logic cells beyond reach: CORE cells that are neither ties nor spares
  set uncovered {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] ne "CORE"} continue
    if {[string match sg13g2_tie* [$master getName]] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set near 0
    foreach centre $centres {
      if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) <= $limit} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend uncovered [list $x $y]
    }
  }
  puts "Spare top-up: [llength $uncovered] logic cells beyond $spare_topup_reach um"

  # Masters, with one tie-low cell per eight tied inputs
  set low_inputs 0
  foreach name $spare_topup_logic {
    foreach mterm [[$db findMaster $name] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "RESET_B"} {
        incr low_inputs
      }
    }
  }
  set tielo_count [expr {($low_inputs + $spare_topup_tie_fanout - 1) / $spare_topup_tie_fanout}]
  set masters [concat $spare_topup_logic [lrepeat $tielo_count sg13g2_tielo] sg13g2_tiehi]
  set width 0
  foreach name $masters {
    incr width [[$db findMaster $name] getWidth]
  }

  # Rows and exclusive regions
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} continue
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
  }
  set regions {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    foreach boundary [$region getBoundaries] {
      lappend regions [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax] \
        [lindex [$region getGroups] 0]]
    }
  }

  # Greedy cover: each new group goes to the uncovered cell that has the most
  # other uncovered cells within reach.
  set index $last_index
  set added {}
  while {[llength $uncovered]} {
    set best_count -1
    foreach candidate $uncovered {
      lassign $candidate cx cy
      set count 0
      foreach point $uncovered {
        if {hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy) <= $limit} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best_count $count
        set best $candidate
      }
    }
    lassign $best cx cy
    # The nearest row position for the group's left edge
    set site ""
    foreach row $rows {
      lassign $row left bottom right orient
      set sx [expr {min(max($cx - $width / 2.0, $left), $right - $width)}]
      set distance [expr {hypot($sx + $width / 2.0 - $cx, $bottom - $cy)}]
      if {$site eq "" || $distance < $nearest} {
        set site [list $sx $bottom $orient]
        set nearest $distance
      }
    }
    lassign $site sx sy orient
    set group ""
    foreach region $regions {
      lassign $region x0 y0 x1 y1 region_group
      if {$sy >= $y0 && $sy < $y1 && $sx + $width > $x0 && $sx < $x1} {
        set sx [expr {min(max($sx, $x0), $x1 - $width)}]
        set group $region_group
      }
    }
    incr index
    lappend added [spare_topup_group $index $sx $sy $orient $group $masters]
    set gx [expr {$sx + $width / 2.0}]
    set remaining {}
    foreach point $uncovered {
      if {hypot([lindex $point 0] - $gx, [lindex $point 1] - $sy) > $limit} {
        lappend remaining $point
      }
    }
    set uncovered $remaining
  }
  puts "Spare top-up: [llength $added] groups added"
  return [concat {*}$added]
}

# One group of spare cells, inputs tied low and the flop's reset tied
# inactive; returns the cells that are to be dont_touch.
proc spare_topup_group {index x y orient group masters} {
  global spare_topup_tie_fanout
  set db [ord::get_db]
  set block [ord::get_db_block]
  set prefix "spare_$index"
  set cells {}
  set tielo_nets {}
  set position 0
  foreach name $masters {
    set inst [odb::dbInst_create $block [$db findMaster $name] "${prefix}_${position}_[string range $name 7 end]"]
    $inst setOrient $orient
    $inst setLocation [expr {round($x)}] $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    if {$group ne ""} {
      $group addInst $inst
    }
    if {$name eq "sg13g2_tielo"} {
      set net [odb::dbNet_create $block "${prefix}_low_[llength $tielo_nets]"]
      [$inst findITerm L_LO] connect $net
      lappend tielo_nets $net
    } elseif {$name eq "sg13g2_tiehi"} {
      set high_net [odb::dbNet_create $block "${prefix}_high"]
      [$inst findITerm L_HI] connect $high_net
    }
    lappend cells $inst
    incr position
  }
  set loads 0
  set fixed {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        $iterm connect $high_net
      } else {
        $iterm connect [lindex $tielo_nets [expr {$loads / $spare_topup_tie_fanout}]]
        incr loads
      }
    }
    # A dont_touch flop stops the clock tree builder, so the flop stays free
    # as in the placement stage's groups.
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
      lappend fixed $inst
    }
  }
  return $fixed
}
