# Skew of the core clock at one corner, the spread of propagated clock
# arrivals over its registers and macro clock pins. Each corner runs in a
# session of its own, so that no generated latency mixes two corners.

set build $::env(FLOW_BUILD)
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build/final.odb"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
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
read_sdc constraints/func.sdc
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
  read_extracted_wires $corner [file rootname $database]_skew_$corner.spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# SINKS
# Registers by their clock pins, and every macro pin that the core clock
# reaches. Arrivals are late arrivals of the rising edge, derates included.
set core_clock [get_clocks core_clk]
set sinks [all_registers -clock core_clk -edge_triggered -clock_pins]
set register_count [llength $sinks]
set macro_pin_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    if {$core_clock in [get_property $pin clocks]} {
      lappend sinks $pin
      incr macro_pin_count
    }
  }
}
if {$register_count < 1000 || $macro_pin_count < 9} {
  puts "FAIL only $register_count registers and $macro_pin_count macro clock pins on core_clk"
  exit 1
}

set arrivals {}
set unclocked 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    incr unclocked
    continue
  }
  dict set arrivals [string map {\\ ""} [get_full_name $pin]] $arrival
}
if {$unclocked} {
  puts "FAIL $unclocked sinks have no clock arrival"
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
set values [dict values $arrivals]
set earliest [tcl::mathfunc::min {*}$values]
set latest [tcl::mathfunc::max {*}$values]
set skew [expr {$latest - $earliest}]
foreach {name arrival} $arrivals {
  if {$arrival == $earliest} {
    set earliest_pin $name
  }
  if {$arrival == $latest} {
    set latest_pin $name
  }
}

puts "core_clk at the $corner corner, [expr {$routed ? "extracted" : "estimated"}] wires, $tree_buffers tree buffers"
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
puts [format "sinks %d, from %d register clock pins and %d macro pins" [dict size $arrivals] $register_count $macro_pin_count]
puts [format "earliest %.3f ns at %s" $earliest $earliest_pin]
puts [format "latest %.3f ns at %s" $latest $latest_pin]
puts [format "skew %.3f ns, limit %.1f ns" $skew $skew_limit]
if {$skew > $skew_limit} {
  puts "skew check ($corner): FAIL"
  exit 1
}
puts "skew check ($corner): passed"
