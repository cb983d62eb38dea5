set flow_corners {slow fast}
source flow/libraries.tcl
# Each round reads the checkpoint of the round before it.
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
# Settings of one round, with the third round's values as defaults:
# ECO_MACRO_MARGIN, the share of an SRAM input's slew limit that starts a
# buffer; ECO_MACRO_GROUP 1, one buffer for every input of a macro on the same
# net; ECO_ROUND_SETUP_MARGIN, the sizing margin; ECO_SKEW_SPAN, the clock
# spread that the round aims at.
proc round_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set macro_margin [round_setting ECO_MACRO_MARGIN 0.15]
set macro_group [round_setting ECO_MACRO_GROUP 0]
set setup_margin [round_setting ECO_ROUND_SETUP_MARGIN $::env(ECO_SETUP_MARGIN)]
# ECO_SIZING_MOVES, the moves of the setup repair. A pin swap leaves the
# extracted network of the net on the pin that it had, so that the repair
# reads the swapped pin without its wire.
set sizing_moves [round_setting ECO_SIZING_MOVES "sizeup,swap"]
puts "ECO round $eco_output from $eco_input: macro margin $macro_margin, grouped $macro_group, setup margin $setup_margin, moves $sizing_moves"
open_checkpoint $eco_input
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock Metal3-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# EXTRACTED TIMING
# The same scaling as sign-off and the first ECO stage: capacitance times
# 1.12 at the slow corner and 0.88 at the fast one.
proc extract_corner_wires {name} {
  extract_wires $name
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $::build/$name.spef > $::build/${name}_$corner.spef
    exec grep -q "^\\*C_UNIT $scale PF\$" $::build/${name}_$corner.spef
    read_spef -corner $corner $::build/${name}_$corner.spef
  }
}
extract_corner_wires ${eco_output}_before
set before [open $build/reports/${eco_output}_before.txt w]
puts $before "wns_ns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $before "tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $before "hold_wns_ns [sta::format_time [sta::worst_slack_cmd min] 3]"
close $before

remove_fillers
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
# ECO_DETOUR_ROUTE 1 gives each detour net of the clock tree (see CLOCK SKEW)
# a new global route with TopMetal1 open to the clock, so that a tree net can
# cross a macro row, where Metal4 is blocked, instead of going round it.
set detour_route [round_setting ECO_DETOUR_ROUTE 0]
if {$detour_route} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock Metal3-TopMetal1
}
global_route -start_incremental

# Location in microns of the cell behind a pin
proc pin_point {pin} {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Centre in microns of a list of pins
proc pins_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_point $pin] px py
    set x [expr {$x + $px / [llength $pins]}]
    set y [expr {$y + $py / [llength $pins]}]
  }
  return [list $x $y]
}

# CLOCK SKEW
# With ECO_SKEW_SPAN set, the round narrows the core clock's spread at the
# slow corner. A tree net whose wire delays a load by more than 0.1 ns took a
# detour on Metal3 to Metal5 (on run flow_f one net of the acquisition branch
# carried 0.65 pF over a 540 um span, 0.85 ns): its loads are joined again
# and TopMetal1 is opened to the clock, which on run flow_i left the nets'
# guides, and so their detours, as they were. A subtree that arrives earlier than the
# latest register behind no such net, less the span, is slowed at its root:
# the buffers of its single-load chain become weaker or delay cells. A swap
# keeps every net, so the extracted wires still time the tree.
set skew_span [round_setting ECO_SKEW_SPAN ""]
# ECO_DETOUR_LIMIT, the wire delay in ns beyond which a tree net counts as a
# detour, whose sinks neither set the latest arrival nor get delays.
# ECO_SKEW_INSERT 1: a subtree that master swaps leave short of the window
# gets a delay cell in front of its root cell, the fastest of the masters
# below that brings its earliest sink into the window without taking its
# latest one past it, and failing that its child subtrees are taken in turn.
set detour_limit [round_setting ECO_DETOUR_LIMIT 0.1]
set skew_insert [round_setting ECO_SKEW_INSERT 0]
set skew_delays 0
set detour_nets {}
if {$skew_span ne "" || $detour_route} {
  set core_clock [get_clocks core_clk]
  set sinks [all_registers -clock core_clk -edge_triggered -clock_pins]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {$core_clock in [get_property $pin clocks]} {
        lappend sinks $pin
      }
    }
  }

  # Tree above each sink
  set parent {}
  set subtree {}
  set node_pin {}
  set node_wire {}
  set node_net {}
  set arrivals {}
  set sink_pin {}
  foreach sink $sinks {
    set sink_name [get_full_name $sink]
    dict set sink_pin $sink_name $sink
    dict set arrivals $sink_name [get_property $sink arrival_max_rise]
    set pin $sink
    set below $sink_name
    set chain {}
    while {1} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} break
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} break
      set driver_name [get_full_name $driver]
      dict set parent $below $driver_name
      dict set node_wire $below [expr {[get_property $pin arrival_max_rise] - [get_property $driver arrival_max_rise]}]
      dict set node_net $below $net
      lappend chain $driver_name
      if {[dict exists $node_pin $driver_name]} break
      dict set node_pin $driver_name $driver
      set below $driver_name
      set pin ""
      foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
        if {$core_clock in [get_property $input clocks]} {
          set pin $input
          break
        }
      }
      if {$pin eq ""} break
    }
    foreach node [lrange $chain 0 end-1] {
      dict lappend subtree $node $sink_name
    }
    set node [lindex $chain end]
    while {$node ne ""} {
      dict lappend subtree $node $sink_name
      set node [expr {[dict exists $parent $node] ? [dict get $parent $node] : ""}]
    }
  }

  # Detours: a net that reaches only part of the tree and delays a load by
  # more than 0.1 ns in its wire. The feed from the pad reaches every sink.
  set sink_count [llength $sinks]
  set detour_below {}
  dict for {below wire} $node_wire {
    set above [dict get $parent $below]
    if {$wire > $detour_limit && [llength [dict get $subtree $above]] < $sink_count} {
      set net [dict get $node_net $below]
      dict set detour_nets [get_full_name $net] [sta::sta_to_db_net $net]
      dict set detour_below $below 1
    }
  }
  proc behind_detour {name} {
    while {[dict exists $::parent $name]} {
      if {[dict exists $::detour_below $name]} {
        return 1
      }
      set name [dict get $::parent $name]
    }
    return 0
  }
  set clean {}
  set latest 0.0
  foreach sink $sinks {
    set sink_name [get_full_name $sink]
    if {![behind_detour $sink_name]} {
      dict set clean $sink_name 1
      set latest [expr {max($latest, [dict get $arrivals $sink_name])}]
    }
  }
  set earliest_allowed [expr {$skew_span eq "" ? 0.0 : $latest - $skew_span}]
  puts [format "Clock skew: %d sinks, %d behind %d detour nets; latest of the others %.3f ns, window from %.3f ns" \
    [llength $sinks] [expr {[llength $sinks] - [dict size $clean]}] [dict size $detour_nets] $latest $earliest_allowed]

  # Subtree roots to delay, from the top
  set children {}
  dict for {node above} $parent {
    dict lappend children $above $node
  }
  set roots {}
  dict for {node members} $subtree {
    if {![dict exists $parent $node]} {
      lappend roots $node
    }
  }
  set delayed {}
  proc visit {node} {
    if {![dict exists $::subtree $node]} return
    set members [dict get $::subtree $node]
    set times {}
    foreach member $members {
      if {![dict exists $::clean $member]} {
        set times {}
        break
      }
      lappend times [dict get $::arrivals $member]
    }
    if {[llength $times]} {
      set first [tcl::mathfunc::min {*}$times]
      set last [tcl::mathfunc::max {*}$times]
      set shift [expr {$::earliest_allowed + 0.03 - $first}]
      if {$first >= $::earliest_allowed} {
        return
      }
      if {$last + $shift <= $::latest} {
        lappend ::delayed [list $node $shift $members]
        return
      }
    }
    if {[dict exists $::children $node]} {
      foreach child [dict get $::children $node] {
        visit $child
      }
    }
  }
  foreach root $roots {
    visit $root
  }

  # Slower masters along each chain
  proc spread {pins} {
    set times [lmap pin $pins {get_property $pin arrival_max_rise}]
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  set slower {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set swapped 0
  # With ECO_SKEW_INSERT a subtree left short of the window hands its child
  # subtrees on to the same steps, each taken if it is early and fits.
  while {[llength $delayed]} {
    set delayed [lassign $delayed entry]
    lassign $entry node shift members
    set member_pins [lmap member $members {dict get $sink_pin $member}]
    set before [lindex [spread $member_pins] 0]
    set chain {}
    set driver [dict get $node_pin $node]
    for {set depth 0} {$depth < 6} {incr depth} {
      set cell [get_cells -of_objects $driver]
      set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
      set tree_loads 1
      foreach load $loads {
        if {![regexp {^sg13g2_(buf|dlygate|slgcp)} [get_property [get_cells -of_objects $load] ref_name]]} {
          set tree_loads 0
        }
      }
      if {$tree_loads && [regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
        lappend chain $cell
      }
      if {[llength $loads] != 1} break
      set next [get_cells -of_objects [lindex $loads 0]]
      if {![regexp {^sg13g2_(buf|dlygate)} [get_property $next ref_name]]} break
      set driver [get_pins -of_objects $next -filter "direction == output"]
    }
    set reached 0
    foreach cell $chain {
      set kept [get_property $cell ref_name]
      set position [lsearch $slower $kept]
      foreach master [lrange $slower [expr {$position + 1}] end] {
        replace_cell $cell $master
        lassign [spread $member_pins] first last
        if {$last > $latest} {
          replace_cell $cell $kept
          break
        }
        set kept $master
        incr swapped
        if {$first >= $earliest_allowed} {
          set reached 1
          break
        }
      }
      if {$reached} break
    }
    set inserted ""
    if {!$reached && $skew_insert} {
      # The delay cell goes in front of the clock input of the subtree's root
      # cell, beside it, so that the root still drives its loads and the
      # extracted wire of the net that fed it still ends where it did.
      set root_cell [get_cells -of_objects [dict get $node_pin $node]]
      set root_input ""
      foreach input [get_pins -of_objects $root_cell -filter "direction == input"] {
        if {$core_clock in [get_property $input clocks]} {
          set root_input $input
          break
        }
      }
      if {$root_input ne ""} {
        set delay_name ${eco_output}_skew_delay_$skew_delays
        set delay_cell [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $root_input] \
          -location [pin_point $root_input] -buffer_name $delay_name -net_name ${delay_name}_net]
        set delay_name [get_full_name $delay_cell]
        incr skew_delays
        set kept ""
        foreach master {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
          replace_cell $delay_cell $master
          lassign [spread $member_pins] first last
          if {$last > $latest} {
            if {$kept ne ""} {
              replace_cell $delay_cell $kept
            }
            break
          }
          set kept $master
          if {$first >= $earliest_allowed} {
            set reached 1
            break
          }
        }
        if {$kept eq ""} {
          # Even the fastest master takes the latest sink past the window.
          remove_buffers [list $delay_cell]
          incr skew_delays -1
          set inserted ", no delay cell fits"
        } else {
          set inserted ", delay cell $delay_name ($kept)"
        }
      }
    }
    lassign [spread $member_pins] first last
    puts [format "Clock subtree %s: %d sinks from %.3f to %.3f-%.3f ns, %d chain cells%s%s" $node [llength $members] \
      $before $first $last [llength $chain] $inserted [expr {$reached ? "" : ", short of the window"}]]
    if {!$reached && $skew_insert && [dict exists $children $node]} {
      foreach child [dict get $children $node] {
        if {![dict exists $subtree $child]} continue
        set child_members [dict get $subtree $child]
        lassign [spread [lmap member $child_members {dict get $sink_pin $member}]] child_first child_last
        set child_shift [expr {$earliest_allowed + 0.03 - $child_first}]
        if {$child_first < $earliest_allowed && $child_last + $child_shift <= $latest} {
          lappend delayed [list $child $child_shift $child_members]
        }
      }
    }
  }
  puts "ECO skew delay cells: $skew_delays"

  # Without ECO_DETOUR_ROUTE each load of a detour net is joined again. That
  # leaves the net's pins as they were, so the incremental global route does
  # not route it again (run flow_i, runs/clock_tree.rst); the fourth round
  # ran so, and it is kept for that round.
  if {!$detour_route} {
    dict for {net_name db_net} $detour_nets {
      foreach iterm [$db_net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $db_net
        }
      }
    }
  }
  puts "ECO skew swaps: $swapped, detour nets: [dict size $detour_nets]"
}

# CLOCK PINS
# Sign-off holds register clock pins to 150 ps at the typical corner, about
# 0.19 ns at the slow corner on this layout. The pins over it hang on tree
# nets that run 200 to 510 um to a few far registers. On such a net, the
# registers beyond clock_reach of the driver are taken in groups, from the
# farthest, and each group gets a sg13g2_buf_8 at its centre. A weaker
# driver of such a net, a delay buffer of the tree, becomes a sg13g2_buf_16,
# since it still drives the wire to the new buffers.
set clock_pin_slew 0.19
set clock_reach 60.0
set register_clock_pins {}
set slow_nets {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $clock_pin_slew} {
    dict set slow_nets [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set clock_buffers 0
dict for {net_name pin} $slow_nets {
  set net [get_nets -of_objects $pin]
  lassign [pin_point [get_pins -of_objects $net -filter "direction == output"]] driver_x driver_y
  set far {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {![dict exists $register_clock_pins [get_full_name $load]]} continue
    lassign [pin_point $load] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $clock_reach} {
      lappend far [list $distance $x $y $load]
    }
  }
  set far [lsort -real -decreasing -index 0 $far]
  while {[llength $far]} {
    lassign [lindex $far 0] distance x0 y0
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry distance x y load
      if {abs($x - $x0) + abs($y - $y0) <= $clock_reach} {
        lappend group $load
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    lassign [pins_centre $group] x y
    puts [format "Clock net %s: %d registers moved to a buffer at %.1f %.1f, %.0f um from the driver" \
      $net_name [llength $group] $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $group \
      -location [list $x $y] -buffer_name ${eco_output}_clock_$clock_buffers -net_name ${eco_output}_clock_net_$clock_buffers
    incr clock_buffers
  }
  set driver [[sta::sta_to_db_pin [get_pins -of_objects $net -filter "direction == output"]] getInst]
  if {[[$driver getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}} {
    puts "Clock net $net_name: driver [$driver getName] from [[$driver getMaster] getName] to sg13g2_buf_16"
    replace_cell [get_cells [$driver getName]] sg13g2_buf_16
  }
}
puts "ECO clock buffers: $clock_buffers"

# SETUP BY SIZING
# Buffers of the round before got no parasitics while it placed them, and
# some that the first stage left at sg13g2_buf_1 drove 0.24 pF of routed wire
# (1.15 ns on the worst path of run flow_d). Now that every wire is
# extracted, setup is repaired by sizing and pin swaps only, which add no net
# without parasitics apart from the few clock buffers above.
repair_timing -setup -sequence $sizing_moves -skip_last_gasp -setup_margin $setup_margin

# SLEW AT MACRO INPUTS
# The SRAMs allow 0.595 ns at the slow corner, well under the 0.85 ns that
# the flow holds other pins to. A macro input within ECO_MACRO_MARGIN of that
# is driven through a sg13g2_buf_4 placed just outside the macro's halo in
# front of the pin, so that the long wire ends at a standard cell. At 10% one
# pin that the second stage passed over read 0.5997 ns after its reroute.
# On run flow_f a buffer for one pin (A_BIST_DIN[32] of the search grid's
# first SRAM) hung a further 135 um of wire on the sg13g2_buf_1 that drives
# six more inputs of that macro, which rose from under 0.506 ns to 0.629 ns.
# With ECO_MACRO_GROUP at 1, every input of the macro on such a net moves to
# one buffer (a sg13g2_buf_8 for more than four), in front of their centre.
set macro_slew [expr {(1.0 - $macro_margin) * 0.5952}]
set macro_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin is_clock] || ![llength [get_nets -quiet -of_objects $pin]]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $macro_slew} continue
    set net [get_nets -of_objects $pin]
    set members [list $pin]
    if {$macro_group} {
      set members {}
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[[sta::sta_to_db_pin $load] getInst] eq $inst} {
          lappend members $load
        }
      }
    }
    set x 0.0
    foreach member $members {
      set box [[sta::sta_to_db_pin $member] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $members]}]
    }
    set pin_box [[sta::sta_to_db_pin $pin] getBBox]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
      set y [expr {[$macro_box yMin] / double($dbu) - $::env(MACRO_HALO) - 5.0}]
    } else {
      set y [expr {[$macro_box yMax] / double($dbu) + $::env(MACRO_HALO) + 5.0}]
    }
    set cell [expr {[llength $members] > 4 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    foreach member $members {
      puts [format "Macro pin %s: slew %.3f ns, %s at %.1f %.1f" [get_full_name $member] [get_property $member slew_max] $cell $x $y]
    }
    insert_buffer -buffer_cell $cell -net $net -load_pins $members \
      -location [list $x $y] -buffer_name ${eco_output}_macro_$macro_buffers -net_name ${eco_output}_macro_net_$macro_buffers
    incr macro_buffers
  }
}
puts "ECO macro input buffers: $macro_buffers"

# FANOUT
# Some repair buffers drive up to 16 loads against the limit of 8. The
# western loads move to as few new buffers as keep the driver and every new
# buffer within the limit, each buffer at the centre of its loads.
set fanout_limit 8
set fanout_buffers 0
foreach db_net [$block getNets] {
  if {[$db_net getSigType] ne "SIGNAL"} continue
  set inputs 0
  foreach iterm [$db_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  if {$inputs <= $fanout_limit || [$db_net getFirstOutput] eq "NULL"} continue
  set net [get_nets [$db_net getName]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set count [llength $loads]
  set groups 1
  while {($count - ($fanout_limit - $groups) + $groups - 1) / $groups > $fanout_limit} {
    incr groups
  }
  set moved_count [expr {$count - ($fanout_limit - $groups)}]
  set ordered [lsort -real -index 0 [lmap load $loads {list {*}[pin_point $load] $load}]]
  set moved [lmap entry [lrange $ordered 0 [expr {$moved_count - 1}]] {lindex $entry 2}]
  set size [expr {($moved_count + $groups - 1) / $groups}]
  for {set first 0} {$first < $moved_count} {incr first $size} {
    set group [lrange $moved $first [expr {$first + $size - 1}]]
    lassign [pins_centre $group] x y
    puts [format "Fanout of %s: %d loads, %d moved to a buffer at %.1f %.1f" [$db_net getName] $count [llength $group] $x $y]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $group \
      -location [list $x $y] -buffer_name ${eco_output}_fanout_$fanout_buffers -net_name ${eco_output}_fanout_net_$fanout_buffers
    incr fanout_buffers
  }
}
puts "ECO fanout buffers: $fanout_buffers"

# HOLD
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# SPARES
source flow/spare_topup.tcl
set spare_fixed [spare_topup]

# LEGALISATION
# Only new and resized cells move, as in the first ECO stage.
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
global_connect
foreach inst $spare_fixed {
  $inst setDoNotTouch 1
}
if {[dict size $detour_nets] && !$detour_route} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock Metal3-TopMetal1
}
# DETOUR NETS ROUTED AGAIN
# The incremental global route routes a changed net again only where its
# pins changed. Each detour net first loses its loads, so that its old route
# goes, and gets them back in a second incremental pass, which routes it
# anew; the second pass starts the global router again on the layers above,
# and the other nets keep their guides.
if {$detour_route && [dict size $detour_nets]} {
  set detour_loads {}
  dict for {net_name db_net} $detour_nets {
    foreach iterm [$db_net getITerms] {
      if {[$iterm isInputSignal]} {
        dict lappend detour_loads $net_name $iterm
        $iterm disconnect
      }
    }
  }
  global_route -end_incremental
  global_route -start_incremental
  dict for {net_name iterms} $detour_loads {
    set db_net [dict get $detour_nets $net_name]
    foreach iterm $iterms {
      $iterm connect $db_net
    }
  }
  global_route -end_incremental -verbose
  set guide_layers {}
  dict for {net_name db_net} $detour_nets {
    foreach guide [$db_net getGuides] {
      dict incr guide_layers [[$guide getLayer] getName]
    }
  }
  puts "ECO detour nets with new guides: [dict size $detour_nets], guide boxes by layer: $guide_layers"
} else {
  global_route -end_incremental
}

# EVERY WIRE IS ROUTED AGAIN
# Kept wires stopped the router with DRT-1010 in the first ECO stage, so the
# router starts again from the updated guides here too.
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
write_db $build/${eco_output}_placed.odb
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set_thread_count $::env(ROUTE_THREADS)
set route_options [list \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -or_seed 42 \
  -verbose 1 \
  -output_drc $build/reports/${eco_output}_drc.rpt]
detailed_route {*}$route_options

# ANTENNAS
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 2} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 30
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route {*}$route_options
  incr antenna_rounds
}
check_antennas -report_file $build/reports/${eco_output}_antennas.txt
global_connect

# REGION GROUPS
# A locked diode that straddles a region's edge leaves the region's group,
# as in the first ECO stage.
foreach inst [$block getInsts] {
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
write_db $build/$eco_output.odb

# REPORTS
extract_corner_wires $eco_output
set timing [open $build/reports/${eco_output}_timing.txt w]
puts $timing "wns_ns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $timing "tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $timing "hold_wns_ns [sta::format_time [sta::worst_slack_cmd min] 3]"
puts $timing "hold_tns_ns [sta::format_time [sta::total_negative_slack_cmd min] 3]"
close $timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/${eco_output}_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/reports/${eco_output}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${eco_output}_electrical.txt
