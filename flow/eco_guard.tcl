# Guarded nets of a metal-only change, sourced by flow/eco_sync_loss.tcl
# before its global route when ECO_GUARD_NETS names a file of nets;
# ECO_GUARD_REACH is same or adjacent (flow/eco_guard.py), and ECO_GUARD_BAND
# may narrow the band beside a guarded wire (below). Those are
# an earlier change's nets on the same database (flow/eco_timing.tcl writes
# them): the new wires must add no load to them. flow/eco_guard.py draws guard
# zones beside and over their wires, with room left for every shape that stays
# and for each pin of the nets that this change routes again; the zones stand
# as routing obstructions while the stage routes, and are removed before the
# database is written. A guarded net whose wire the router moves anyway is
# counted in the change report.
set guard_names [split [string trim [exec cat $::env(ECO_GUARD_NETS)]] "\n"]
if {![llength $guard_names]} {
  error "no guarded net in $::env(ECO_GUARD_NETS)"
}
foreach name $guard_names {
  set found 0
  foreach candidate [list $name [string map {\[ \\\[ \] \\\]} $name]] {
    if {[$block findNet $candidate] ne "NULL"} {
      set found 1
      break
    }
  }
  if {!$found} {
    error "guarded net $name not found"
  }
}

# Nets that the plan changes, and the pins that their routes must reach.
set guard_changed [dict create]
set guard_pins [dict create]
proc guard_net_pins {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    dict set ::guard_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
  }
}
foreach line $plan_lines {
  if {[lindex $line 0] ni {eco_connect eco_move}} continue
  set inst [$block findInst [lindex $line 1]]
  if {$inst eq "NULL"} {
    error "cell [lindex $line 1] not found"
  }
  set iterm [$inst findITerm [lindex $line 2]]
  if {$iterm eq "NULL"} {
    error "cell [lindex $line 1] has no pin [lindex $line 2]"
  }
  dict set guard_pins "[lindex $line 1]/[lindex $line 2]" $iterm
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set guard_changed [$old getName] 1
    guard_net_pins $old
  }
  foreach candidate [list [lindex $line 3] [string map {\[ \\\[ \] \\\]} [lindex $line 3]]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      dict set guard_changed [$net getName] 1
      guard_net_pins $net
      break
    }
  }
}

set guard_dir $build/guard
file mkdir $guard_dir
set file [open $guard_dir/changed.txt w]
puts $file [join [dict keys $guard_changed] "\n"]
close $file
set file [open $guard_dir/pins.txt w]
dict for {name iterm} $guard_pins {
  set box [$iterm getBBox]
  puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file

# Layer rules in database units, bottom layer first: the drawn width, the
# spacing, the pitch, a margin of 0.6 um around the change's pins, and the
# band: the largest spacing in the layer's tables of the extraction rules
# that the project's timing reads, beyond which a parallel neighbour adds no
# load. ECO_GUARD_BAND, in microns, narrows it.
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set rcx_reach [dict create]
set rcx_level ""
set in_table 0
foreach line [split [exec cat $rcx_rules] "\n"] {
  if {[regexp {^Metal (\d+) (OVER|UNDER|OVERUNDER|DIAGUNDER)\M} $line -> level]} {
    set rcx_level $level
  } elseif {[regexp {^Metal } $line]} {
    set rcx_level ""
  } elseif {[regexp {^DIST count} $line]} {
    set in_table 1
  } elseif {[regexp {^END DIST} $line]} {
    set in_table 0
  } elseif {$in_table && $rcx_level ne "" && [regexp {^\s*([0-9.]+)\s} $line -> distance]} {
    if {![dict exists $rcx_reach $rcx_level] || $distance > [dict get $rcx_reach $rcx_level]} {
      dict set rcx_reach $rcx_level $distance
    }
  }
}
if {![dict size $rcx_reach]} {
  error "no distance table read from $rcx_rules"
}
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
set tech [ord::get_db_tech]
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set file [open $guard_dir/rules.txt w]
puts $file "units $dbu"
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < $bottom_level || $level > $top_level || $level == 0} continue
  if {![dict exists $rcx_reach $level]} {
    error "the extraction rules hold no distance table for [$layer getName] (Metal $level)"
  }
  set band [dict get $rcx_reach $level]
  if {[info exists ::env(ECO_GUARD_BAND)] && $::env(ECO_GUARD_BAND) ne ""} {
    set band [expr {min($band, $::env(ECO_GUARD_BAND))}]
  }
  puts "ECO guard band [$layer getName] $band um"
  puts $file "[$layer getName] [$layer getWidth] [$layer getSpacing] [$layer getPitch] [expr {round(0.6 * $dbu)}] [expr {round($band * $dbu)}]"
}
close $file

write_def $guard_dir/start.def
set guard_log [exec klayout -zz -r flow/eco_guard.py -rd design=$guard_dir/start.def -rd lefs=$lef_files \
  -rd guard=$::env(ECO_GUARD_NETS) -rd changed=$guard_dir/changed.txt -rd pins=$guard_dir/pins.txt \
  -rd rules=$guard_dir/rules.txt -rd out=$guard_dir/zones.txt -rd reach=$::env(ECO_GUARD_REACH) 2>@1]
puts $guard_log
file delete $guard_dir/start.def
if {![regexp {guard: zones (\d+)} $guard_log -> zone_count] || $zone_count == 0} {
  error "flow/eco_guard.py drew no guard zone"
}

set guard_obstructions {}
foreach line [split [string trim [exec cat $guard_dir/zones.txt]] "\n"] {
  if {[llength $line] != 5} {
    error "unread guard zone: $line"
  }
  lassign $line layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "guard zone on unknown layer $layer_name"
  }
  lappend guard_obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
}
if {[llength $guard_obstructions] != $zone_count} {
  error "guard zones read [llength $guard_obstructions] of $zone_count"
}
puts "ECO guarded nets [llength $guard_names], nets changed by the plan [dict size $guard_changed], pins kept free [dict size $guard_pins], guard zones [llength $guard_obstructions]"
