set flow_corners {slow fast}
source flow/libraries.tcl

# Release 1.1: the sync-loss clear as a metal-only change on the release's
# finished database. flow/eco_plan.py derives the gate-level change and its
# spare cells; this stage joins them, routes the changed nets and nothing
# else, and writes the database and netlists that the GDS is streamed from.
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock Metal3-TopMetal1

set plan_lines [split [string trim [exec cat $::env(ECO_PLAN)]] "\n"]

# GUARDED NETS
# With ECO_GUARD_NETS set, an earlier change's nets on this database get no
# new wire within the extraction's reach beside them (flow/eco_guard.tcl).
set guard_obstructions {}
if {[info exists ::env(ECO_GUARD_NETS)] && $::env(ECO_GUARD_NETS) ne ""} {
  source flow/eco_guard.tcl
}

# NETLIST CHANGE
global_route -start_incremental
set changed_nets {}
set spare_cells {}

# The plan writes names as the Verilog netlist does; the database keeps the
# brackets of a flattened name escaped. Only the ECO's own nets are new.
proc eco_net {name} {
  foreach candidate [list $name [string map {\[ \\\[ \] \\\]} $name]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  if {![string match eco_* $name]} {
    error "net $name not found"
  }
  return [odb::dbNet_create $::block $name]
}

proc eco_spare {name output} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "spare cell $name not found"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "PLACED"} {
    error "spare cell $name is not placed"
  }
  $inst setDoNotTouch 0
  lappend ::spare_cells $name
}

proc eco_connect {name pin net_name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "cell $name not found"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "cell $name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed_nets [$old getName] $old
    $iterm disconnect
  }
  set net [eco_net $net_name]
  $iterm connect $net
  dict set ::changed_nets [$net getName] $net
}

proc eco_move {name pin net_name} {
  eco_connect $name $pin $net_name
}

foreach line $plan_lines {
  if {[string match "#*" $line]} continue
  {*}$line
}

# Every changed net loses its wires and is routed again; every other wire
# stays as it is.
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -verbose
puts "ECO spare cells used [llength $spare_cells], nets routed again [dict size $changed_nets]"

# DETAILED ROUTE
# The router reads the tapered ends of the clock nets with their rule's
# wider spacing and marks them against the rails: on release 1.0's database,
# with one net routed again, it reported 209 spacing markers on 128 clock
# nets that sign-off's DRC finds clean, and routed those nets again. While it
# runs, each clock rule's spacing is the layer's own (half of it), and it is
# set back after.
set rule_spacings {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [dict exists $rule_spacings [$rule getName]]} continue
  set spacings {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] == 0} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    lappend spacings $layer_rule [$layer_rule getSpacing]
    $layer_rule setSpacing [$layer getSpacing]
  }
  dict set rule_spacings [$rule getName] $spacings
}
puts "ECO non-default rules at the layers' spacing while routing: [dict keys $rule_spacings]"
set_thread_count $::env(ROUTE_THREADS)
set route_options [list -droute_end_iter $::env(ROUTE_END_ITERATION) -or_seed 42 -verbose 1 \
  -output_drc $build/reports/eco_drc.rpt]
detailed_route {*}$route_options

# ANTENNAS
# No diode may be added. A net over an antenna ratio gains gate area
# instead: the input of the nearest free spare buffer or inverter joins it,
# with the spare's output left open, and the net is routed again. Layer
# jumpers in the global route (repair_antennas -jumper_only) left the one
# violation of the first ECO run in place after two rounds.
proc free_spare {x y} {
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_(\d+)_\d+_(inv_1|buf_1)$} [$inst getName] -> group]} continue
    if {[$inst getName] in $::spare_cells || [$inst getName] in $::antenna_spares} continue
    # A spare that an earlier metal-only change took into use (an output
    # that drives a net, or an input off its group's ties) is not free.
    set in_use 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal] || ![regexp "^spare_${group}_(low_\\d+|high)\$" [$net getName]]} {
        set in_use 1
      }
    }
    if {$in_use} continue
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$inst getName]
      set best_distance $distance
    }
  }
  return [list $best [expr {$best_distance / $::dbu}]]
}

set antenna_spares {}
set antenna_rounds 0
while {[check_antennas -report_file $build/reports/eco_antennas_$antenna_rounds.txt] && $antenna_rounds < 2} {
  set violations {}
  set net_name ""
  set pin_name ""
  foreach line [split [exec cat $build/reports/eco_antennas_$antenna_rounds.txt] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} continue
    if {[string match *VIOLATED* $line]} {
      dict set violations $net_name $pin_name
    }
  }
  global_route -start_incremental
  dict for {net_name pin_name} $violations {
    set gate [$block findInst [file dirname $pin_name]]
    set box [$gate getBBox]
    lassign [free_spare [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]] spare distance
    set tie [[[$block findInst $spare] findITerm A] getNet]
    eco_spare $spare $net_name
    lappend antenna_spares $spare
    eco_connect $spare A $net_name
    foreach net [list $tie [eco_net $net_name]] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts [format "ECO antenna: %s gains the input of %s, %.1f um from %s" $net_name $spare $distance $pin_name]
  }
  global_route -end_incremental
  detailed_route {*}$route_options
  incr antenna_rounds
}
set antenna_nets [check_antennas -report_file $build/reports/eco_antennas.txt]
puts "ECO antenna violations: $antenna_nets after $antenna_rounds rounds, spare inputs added [llength $antenna_spares]"
dict for {name spacings} $rule_spacings {
  foreach {layer_rule spacing} $spacings {
    $layer_rule setSpacing $spacing
  }
}
global_connect

foreach obstruction $guard_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# KEPT WIRES
# The router writes the clock nets back without their TAPER marks, although
# their shapes are unchanged. A kept net whose shapes are release 1.0's gets
# release 1.0's wire back; a kept net that the router moved to make room for
# the new wires is counted.
write_def $build/routed.def
set changed_file [open $build/reports/eco_changed_nets.txt w]
puts $changed_file [join [dict keys $changed_nets] "\n"]
close $changed_file
set kept [exec python3 flow/eco_kept_wires.py $::env(ECO_START_DEF) $build/routed.def $build/reports/eco_changed_nets.txt]
set release_db [odb::dbDatabase_create]
odb::read_db $release_db $::env(ECO_START)
set release_block [[$release_db getChip] getBlock]
set restored 0
set moved {}
foreach line [split $kept "\n"] {
  if {![regexp {^(restore|moved) (.+)$} $line -> action name]} {
    error "unread line from flow/eco_kept_wires.py: $line"
  }
  if {$action eq "moved"} {
    lappend moved $name
    continue
  }
  set net [$block findNet $name]
  set release_wire [[$release_block findNet $name] getWire]
  odb::dbWire_destroy [$net getWire]
  [odb::dbWire_create $net] append $release_wire
  incr restored
}
file delete $build/routed.def
puts "ECO kept nets given release 1.0's wire back: $restored, moved by the router: [llength $moved]"
set guard_moved {}
if {[llength $guard_obstructions]} {
  foreach name $guard_names {
    if {[string map {\\ {}} $name] in [string map {\\ {}} $moved]} {
      lappend guard_moved $name
    }
  }
  puts "ECO guarded nets moved by the router: [llength $guard_moved]"
}
set report [open $build/reports/eco_change.txt w]
puts $report "spare_cells_used [llength $spare_cells]"
puts $report "nets_rerouted [dict size $changed_nets]"
puts $report "kept_nets_restored $restored"
puts $report "kept_nets_moved [llength $moved]"
puts $report "moved [lsort $moved]"
if {[llength $guard_obstructions]} {
  puts $report "guard_zones [llength $guard_obstructions]"
  puts $report "guarded_nets [llength $guard_names]"
  puts $report "guarded_nets_moved [llength $guard_moved] [lsort $guard_moved]"
}
puts $report "antenna_violations $antenna_nets"
puts $report "antenna_spares [lsort $antenna_spares]"
puts $report "spare_cells [lsort $spare_cells]"
puts $report "nets [lsort [dict keys $changed_nets]]"
close $report

# CHECKPOINT AND NETLISTS
write_db $build/final.odb
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
