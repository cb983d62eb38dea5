# Skew of every clock of one mode at one corner: the spread of propagated
# clock latencies over the clock's sinks, each at its active edge. The mode's
# main tree (core_clk in func, test_clk in shift) also gets a report by root
# clock gate. Each corner and mode runs in a session of its own, so that no
# generated latency mixes two corners.

set build $::env(FLOW_BUILD)
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build/final.odb"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set main_clocks {func core_clk shift test_clk}
if {![dict exists $main_clocks $mode]} {
  puts "FAIL unknown mode $mode"
  exit 1
}
set main_clock_name [dict get $main_clocks $mode]
set skew_limit 0.6

# VIEWS
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
switch $corner {
  slow {
    set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
    set macro_corner slow_1p08V_125C
  }
  fast {
    set libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
    set macro_corner fast_1p32V_m55C
  }
  default {
    puts "FAIL unknown corner $corner"
    exit 1
  }
}
foreach master $macro_masters {
  lappend libs $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
}
foreach lib $libs {
  read_liberty $lib
}

if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
read_db $database
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# A database without a built tree would give the ideal net's wire delay only.
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr tree_buffers
  }
}
if {!$tree_buffers} {
  puts "FAIL $database holds no clock tree"
  exit 1
}

# PARASITICS
# Routed wires are extracted, and wires before routing are estimated from
# placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  source scripts/extracted_wires.tcl
  read_extracted_wires $corner [file rootname $database]_skew_${mode}_$corner.spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# SINKS
# A sink is a register's clock pin or a macro's clock pin. Its latency is
# the late arrival of its active edge, derates included, less the edge's
# time in the clock's waveform (no SDC here gives a waveform, so a falling
# edge stands at half the period). The active edge of an edge-triggered
# register is the edge that it captures on; that of a latch is its closing
# edge, against which its hold is checked: the rising edge at an active-low
# enable (GATE_N, the scan lockup latches) and the falling edge at an
# active-high one. Macro pins capture on the rising edge.
proc edge_latency {pin edge half} {
  set arrival [get_property $pin arrival_max_$edge]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    return ""
  }
  return [expr {$edge eq "rise" ? $arrival : $arrival - $half}]
}

proc clock_sinks {clock_name block} {
  set clock [get_clocks $clock_name]
  set half [expr {[get_property $clock period] / 2.0}]
  set sinks {}
  set counts {rise 0 fall 0 latch 0 macro 0 unclocked 0}
  foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    lappend sinks [list $pin rise]
    dict incr counts rise
  }
  foreach pin [all_registers -fall_clock $clock_name -edge_triggered -clock_pins] {
    lappend sinks [list $pin fall]
    dict incr counts fall
  }
  foreach pin [all_registers -clock $clock_name -level_sensitive -clock_pins] {
    lappend sinks [list $pin [expr {[get_property $pin lib_pin_name] eq "GATE_N" ? "rise" : "fall"}]]
    dict incr counts latch
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] ne "input"} continue
      if {$clock in [get_property $pin clocks]} {
        lappend sinks [list $pin rise]
        dict incr counts macro
      }
    }
  }
  set latencies {}
  foreach sink $sinks {
    lassign $sink pin edge
    set latency [edge_latency $pin $edge $half]
    if {$latency eq ""} {
      dict incr counts unclocked
      continue
    }
    dict set latencies [string map {\\ ""} [get_full_name $pin]] $latency
  }
  return [list $latencies $counts]
}

proc spread {latencies} {
  set earliest ""
  set latest ""
  foreach {name latency} $latencies {
    if {$earliest eq "" || $latency < [lindex $earliest 1]} {
      set earliest [list $name $latency]
    }
    if {$latest eq "" || $latency > [lindex $latest 1]} {
      set latest [list $name $latency]
    }
  }
  return [list $earliest $latest]
}

lassign [clock_sinks $main_clock_name $block] arrivals counts
set register_count [expr {[dict get $counts rise] + [dict get $counts fall] + [dict get $counts latch]}]
set macro_pin_count [dict get $counts macro]
if {$register_count < 1000 || $macro_pin_count < 9} {
  puts "FAIL only $register_count registers and $macro_pin_count macro clock pins on $main_clock_name"
  exit 1
}
if {[dict get $counts unclocked]} {
  puts "FAIL [dict get $counts unclocked] sinks of $main_clock_name have no clock arrival"
  exit 1
}

# BRANCHES
# A branch is the part of the tree behind one root clock gate, traced through
# buffers, inverters and delay cells. Sinks behind no gate form the ungated root. Pins are
# matched by name without escapes, which the timer and the database write
# differently.
proc branch_sinks {net} {
  set found {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dly)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend waiting [$output getNet]
          }
        }
      } else {
        lappend found [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $found
}

set branches {}
set gated {}
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set members {}
  foreach name [branch_sinks [$output getNet]] {
    if {[dict exists $arrivals $name]} {
      lappend members $name
      dict set gated $name 1
    }
  }
  set gate_arrival [get_property [get_pins "[$inst getName]/GCLK"] arrival_max_rise]
  lappend branches [list [$inst getName] $gate_arrival $members]
}
set members {}
foreach name [dict keys $arrivals] {
  if {![dict exists $gated $name]} {
    lappend members $name
  }
}
lappend branches [list "ungated root" "-" $members]

# REPORT
lassign [spread $arrivals] earliest_sink latest_sink
lassign $earliest_sink earliest_pin earliest
lassign $latest_sink latest_pin latest
set skew [expr {$latest - $earliest}]

puts "$main_clock_name ($mode mode) at the $corner corner, [expr {$routed ? "extracted" : "estimated"}] wires, $tree_buffers tree buffers"
puts [format "%-44s %10s %6s %9s %9s %9s" branch gate_ns sinks min_ns mean_ns max_ns]
foreach branch $branches {
  lassign $branch name gate_arrival members
  if {$gate_arrival ne "-"} {
    set gate_arrival [format %.3f $gate_arrival]
  }
  if {![llength $members]} {
    puts [format "%-44s %10s %6d" $name $gate_arrival 0]
    continue
  }
  set times {}
  set total 0.0
  foreach member $members {
    lappend times [dict get $arrivals $member]
    set total [expr {$total + [dict get $arrivals $member]}]
  }
  set mean [expr {$total / [llength $times]}]
  puts [format "%-44s %10s %6d %9.3f %9.3f %9.3f" $name $gate_arrival [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
puts [format "sinks %d: %d registers on the rising edge, %d on the falling edge, %d latches, %d macro pins" \
  [dict size $arrivals] [dict get $counts rise] [dict get $counts fall] [dict get $counts latch] $macro_pin_count]
puts [format "earliest %.3f ns at %s" $earliest $earliest_pin]
puts [format "latest %.3f ns at %s" $latest $latest_pin]
puts [format "skew %.3f ns, limit %.1f ns" $skew $skew_limit]
set failed [expr {$skew > $skew_limit}]

# The mode's other clocks, each a small tree of its own.
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  if {$name eq $main_clock_name} continue
  lassign [clock_sinks $name $block] latencies counts
  if {[dict size $latencies] < 2 || [dict get $counts unclocked]} {
    puts "FAIL $name has [dict size $latencies] clocked sinks and [dict get $counts unclocked] without a clock arrival"
    exit 1
  }
  lassign [spread $latencies] first last
  set other [expr {[lindex $last 1] - [lindex $first 1]}]
  puts [format "%s: %d sinks (%d latches), %.3f ns at %s to %.3f ns at %s, skew %.3f ns, limit %.1f ns" \
    $name [dict size $latencies] [dict get $counts latch] [lindex $first 1] [lindex $first 0] \
    [lindex $last 1] [lindex $last 0] $other $skew_limit]
  if {$other > $skew_limit} {
    set failed 1
  }
}
if {$failed} {
  puts "skew check ($mode, $corner): FAIL"
  exit 1
}
puts "skew check ($mode, $corner): passed"
