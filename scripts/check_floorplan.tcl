# Holds the placed design and the flow's settings to the floorplan and scan
# targets of the specification. Prints one line per failure and exits 1 on any.

set build $::env(FLOW_BUILD)
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build/place.odb"}]
read_db $database
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# TARGETS
set target_utilisation 53.0
set utilisation_tolerance 3.0
set halo_target 20.0
set chain_target 4
set signal_layers Metal1-TopMetal1
set supply_layers {Metal1 Metal4 Metal5 TopMetal1 TopMetal2}

# FLOW SETTINGS
foreach {name wanted} [list CORE_UTILISATION $target_utilisation SCAN_CHAINS $chain_target SIGNAL_LAYERS $signal_layers] {
  if {![info exists ::env($name)]} {
    fail "setting $name is not given"
  } elseif {$::env($name) != $wanted} {
    fail "setting $name is $::env($name), target $wanted"
  } else {
    pass "setting $name is $wanted"
  }
}
if {$::env(MACRO_HALO) < $halo_target} {
  fail "setting MACRO_HALO is $::env(MACRO_HALO) um, target at least $halo_target"
} else {
  pass "setting MACRO_HALO is $::env(MACRO_HALO) um"
}

# DIE AND CORE
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$die dx] != [$die dy]} {
  fail "die is [um [$die dx]] x [um [$die dy]] um, not square"
} else {
  pass "die is square, [um [$die dx]] um a side"
}

# UTILISATION
# Cells, taps and macros over the core, as sign-off counts it. The target
# holds for the routed layout, and the clock tree, repair, hold buffers and
# spare groups still to come added 4.6 points to runs flow_b and flow_d
# (51.0% placed to 55.62% routed, and 49.5% to 54.05%). The placed figure
# plus that growth is held to the target.
set growth_after_placement 4.6
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isCore]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilisation [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set projected [expr {$utilisation + $growth_after_placement}]
if {abs($projected - $target_utilisation) > $utilisation_tolerance} {
  fail [format "utilisation %.1f%% placed, %.1f%% with the growth to come, target %.0f%% +/- %.0f" $utilisation $projected $target_utilisation $utilisation_tolerance]
} else {
  pass [format "utilisation %.1f%% placed, %.1f%% with the growth to come" $utilisation $projected]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 9} {
  fail "[llength $macros] macros, the design has 9"
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set orientation [$macro getOrient]
  if {$orientation ni {R0 MX}} {
    fail "$name has orientation $orientation, only R0 or MX are allowed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }

  # Pins on the bottom edge in R0 and on the top edge in MX must face a logic band.
  set depth [expr {100 * $dbu}]
  if {$orientation eq "MX"} {
    set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
  } else {
    set front [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
  }
  lassign $front front_left front_bottom front_right front_top
  if {$front_bottom < [$core yMin] || $front_top > [$core yMax]} {
    fail "$name turns its pins to the core edge"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      fail "$name overlaps [$other getName]"
    }
    if {[$other_box xMin] < $front_right && [$other_box xMax] > $front_left && [$other_box yMin] < $front_top && [$other_box yMax] > $front_bottom} {
      fail "$name turns its pins to [$other getName]"
    }
  }
}
pass "[llength $macros] macros checked for orientation, overlap and pin edge"

# KEEP-OUTS
# No standard cell may stand within the halo of a macro.
set halo [expr {$halo_target * $dbu}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo && [$box xMax] > [$keepout xMin] - $halo &&
        [$box yMin] < [$keepout yMax] + $halo && [$box yMax] > [$keepout yMin] - $halo} {
      if {$intruders < 5} {
        fail "[$inst getName] stands within $halo_target um of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells stand within macro halos"
} else {
  pass "no cell within $halo_target um of a macro"
}

# PAD SIDES
# Sample port west, SPI and host pins east, clock and reset north, test pins
# south, and a core VDD and VSS pad on every side.
set port_sides {
  sample_* WEST
  spi_* EAST
  host_* EAST
  core_clk NORTH
  rst_n NORTH
  test_* SOUTH
}
proc side_of {inst} {
  global die
  set box [$inst getBBox]
  set gaps [list \
    WEST [expr {[$box xMin] - [$die xMin]}] \
    EAST [expr {[$die xMax] - [$box xMax]}] \
    SOUTH [expr {[$box yMin] - [$die yMin]}] \
    NORTH [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {side gap} $gaps {
    if {$best eq "" || $gap < $nearest} {
      set best $side
      set nearest $gap
    }
  }
  return $best
}
set signal_pads 0
set supplies {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} continue
  set side [side_of $inst]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "pad [$inst getName] is not fixed"
  }
  if {$master in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    dict lappend supplies $side $master
    continue
  }
  set pad_pin [$inst findITerm pad]
  set net NULL
  if {$pad_pin ne "NULL"} {
    set net [$pad_pin getNet]
  }
  set port ""
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    if {![string match sg13g2_IOPadIO* $master]} {
      fail "pad [$inst getName] reaches no port"
    }
    continue
  }
  incr signal_pads
  set wanted ""
  foreach {pattern pattern_side} $port_sides {
    if {[string match $pattern [regsub {\[.*} $port ""]]} {
      set wanted $pattern_side
      break
    }
  }
  if {$wanted eq ""} {
    fail "port $port has no side in the pinout"
  } elseif {$side ne $wanted} {
    fail "port $port is on the $side side, target $wanted"
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] eq "NONE"} {
        fail "port $port has no placed pin"
      }
    }
  }
}
if {$signal_pads != 28} {
  fail "$signal_pads signal pads reach ports, the pinout has 28"
} else {
  pass "28 signal pads on their sides"
}
set vdd 0
set vss 0
foreach side {NORTH EAST SOUTH WEST} {
  set here [expr {[dict exists $supplies $side] ? [dict get $supplies $side] : {}}]
  set side_vdd [llength [lsearch -all $here sg13g2_IOPadVdd]]
  set side_vss [llength [lsearch -all $here sg13g2_IOPadVss]]
  if {!$side_vdd || !$side_vss} {
    fail "the $side side lacks a core VDD or VSS pad"
  }
  incr vdd $side_vdd
  incr vss $side_vss
}
if {$vdd != 6 || $vss != 6} {
  fail "$vdd core VDD and $vss core VSS pads, target 6 and 6"
} else {
  pass "6 core VDD and 6 core VSS pads on all four sides"
}

# SCAN CHAINS
# Each chain runs from its scan input pad through scan flops, lockup latches
# and buffers to the gate in front of its scan output pad.
proc loads_of {net} {
  set found {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* $master] && $pin eq "A"} {
        lappend waiting [[$inst findITerm X] getNet]
      } elseif {$pin in {SCD} || ($master eq "sg13g2_dllrq_1" && $pin eq "D") || [string match scan_out_gate_* [$inst getName]]} {
        lappend found $inst
      }
    }
  }
  return $found
}

set chained 0
set chains 0
set seen {}
for {set chain 0} {$chain < $chain_target} {incr chain} {
  set pad [$block findInst u_pad_test_scan_in_$chain]
  if {$pad eq "NULL"} {
    fail "no scan input pad for chain $chain"
    continue
  }
  set net [[$pad findITerm p2c] getNet]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL"} {
    set next [loads_of $net]
    if {[llength $next] != 1} {
      fail "chain $chain forks or stops after [expr {$last eq "" ? "its input" : [$last getName]}] ([llength $next] scan loads)"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $seen [$inst getName]]} {
      fail "chain $chain meets [$inst getName] twice"
      break
    }
    dict set seen [$inst getName] 1
    if {[string match scan_out_gate_* [$inst getName]]} {
      # Repair may buffer the long wire from the gate to its pad.
      set reached ""
      set waiting [list [[$inst findITerm X] getNet]]
      while {[llength $waiting]} {
        set waiting [lassign $waiting pad_net]
        foreach iterm [$pad_net getITerms] {
          set load [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "c2p"} {
            set reached [$load getName]
          } elseif {[string match sg13g2_buf_* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            lappend waiting [[$load findITerm X] getNet]
          }
        }
      }
      if {$reached ne "u_pad_test_scan_out_$chain"} {
        fail "chain $chain ends at '$reached', not at u_pad_test_scan_out_$chain"
      } else {
        set ended 1
      }
      break
    }
    if {[[$inst getMaster] getName] ne "sg13g2_dllrq_1"} {
      incr length
      set last $inst
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {$ended} {
    incr chains
    incr chained $length
    if {[string match *u_stage1 [$last getName]]} {
      fail "chain $chain ends on the synchroniser stage [$last getName]"
    }
    pass "chain $chain: $length flops"
  }
}
set scan_flops 0
# Spare flops stay out of the chains, with their inputs tied.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
if {$chains != $chain_target} {
  fail "$chains complete scan chains, target $chain_target"
} elseif {$chained != $scan_flops} {
  fail "chains hold $chained of $scan_flops scan flops"
} else {
  pass "$chains chains hold all $scan_flops scan flops"
}

# ROUTING LAYERS
# Only the supply grid uses TopMetal2. A placed database has no signal wire;
# scripts/check_wire_layers.tcl holds the routed database's signal wires to
# Metal1 to TopMetal1.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getName] ni $supply_layers} {
        fail "supply net [$net getName] has a wire on [$layer getName]"
      }
    }
  }
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
