set flow_corners {slow fast}
source flow/libraries.tcl
open_checkpoint route
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock Metal3-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# EXTRACTED TIMING
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one (the kit's max and min RC), and keeps the resistance.
# Without it the stage read -0.83 ns on the path where sign-off read -1.35 ns.
proc extract_corner_wires {name} {
  extract_wires $name
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $::build/$name.spef > $::build/${name}_$corner.spef
    # grep fails, and stops the stage, if the unit line was not found
    exec grep -q "^\\*C_UNIT $scale PF\$" $::build/${name}_$corner.spef
    read_spef -corner $corner $::build/${name}_$corner.spef
  }
}
extract_corner_wires eco_before
set before [open $build/reports/eco_before.txt w]
puts $before "wns_ns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $before "hold_wns_ns [sta::format_time [sta::worst_slack_cmd min] 3]"
close $before

# REPAIR
# Only new and resized cells may move: every other cell is locked while the
# repaired cells are legalised. Fill cells make room first and come back after.
remove_fillers
# Each cell's master, location and the net on each of its pins, since a pin
# swap changes the nets of a cell that neither moves nor changes master.
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
}
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [cell_state $inst]
}
global_route -start_incremental
# Margins: sign-off reads the layout after fill, whose coupling put 0.27 pF
# of the sixth route's worst net at 0.30 pF and its slack from -2.22 to
# -2.95 ns through a weak driver. Slew and capacitance keep 10% in hand and
# setup ECO_SETUP_MARGIN ns.
repair_design -slew_margin 10 -cap_margin 10
# No buffer is removed on a routed database: remove_buffers there stopped the
# global route stage in grt::GlobalRouter::removeNet (signal 11).
repair_timing -setup -skip_last_gasp -skip_buffer_removal -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# SPARES
source flow/spare_topup.tcl
set spare_fixed [spare_topup]

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_repair $name] && [lindex [dict get $before_repair $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
adopt_region_cells
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# global_connect skips dont_touch cells, so the supplies are joined first.
global_connect
foreach inst $spare_fixed {
  $inst setDoNotTouch 1
}

global_route -end_incremental
# EVERY WIRE IS ROUTED AGAIN
# Kept wires stopped the router three times with DRT-1010 (a non-orthogonal
# wire that the DEF does not show): on a net whose pins the repair had
# swapped, at the north macro row's off-track pins, and at two nets near the
# south pads. So every signal and clock wire is removed, and the router
# starts again from the global route's guides, which the incremental global
# route has brought up to date for the changed nets.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO wires removed: $rerouted"
write_db $build/eco_placed.odb
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set_thread_count $::env(ROUTE_THREADS)
set route_options [list \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -or_seed 42 \
  -verbose 1 \
  -output_drc $build/reports/eco_drc.rpt]
detailed_route {*}$route_options

# ANTENNAS
# The new wires get the same repair rounds as the route stage.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 2} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 30
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route {*}$route_options
  incr antenna_rounds
}
check_antennas -report_file $build/reports/eco_antennas.txt
global_connect

# REGION GROUPS
# Cells join a region's group by their centre (adopt_region_cells), so three
# locked diodes of the route stage that straddle the SPI region's edge joined
# its group, and the finishing stage's placement check failed (DPL-0033).
# Such a diode leaves the group again, since it may not move from its pin.
proc release_stray_diodes {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set group [$inst getGroup]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || $group eq "NULL"} continue
    set box [$inst getBBox]
    set inside 0
    foreach boundary [[$group getRegion] getBoundaries] {
      if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]
          && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      $group removeInst $inst
      puts "Diode [$inst getName] left group [$group getName]"
    }
  }
}
release_stray_diodes
write_db $build/eco.odb

# REPORTS
extract_corner_wires eco
set timing [open $build/reports/eco_timing.txt w]
puts $timing "wns_ns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $timing "tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $timing "hold_wns_ns [sta::format_time [sta::worst_slack_cmd min] 3]"
puts $timing "hold_tns_ns [sta::format_time [sta::total_negative_slack_cmd min] 3]"
close $timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/eco_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/reports/eco_hold_paths.txt
