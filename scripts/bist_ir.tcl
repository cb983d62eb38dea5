# Static IR drop in memory BIST mode. At-speed BIST accesses all nine macros
# every core cycle, above the functional full load, so it gets an analysis of
# its own. Both rails are fed only at the twelve core supply pads.

set build $::env(FLOW_BUILD)
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build/final.odb"}]
set reports [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "$build/reports"}]
file mkdir $reports

# The specification's static drop limit, 2% of the 1.2 V supply on each rail
set supply_voltage 1.2
set drop_limit_mv 24.0

# VIEWS
# Power is taken at the typical corner, as for the functional full load.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  lappend libs $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
foreach lib $libs {
  read_liberty $lib
}

if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
read_db $database
read_sdc constraints/bist.sdc
set block [ord::get_db_block]

# A cell without its supply pins connected would draw no current in the
# analysis, so the check stops on one.
set unsupplied 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] && ![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$unsupplied < 5} {
        puts "FAIL [$inst getName] has no net on [[$iterm getMTerm] getName]"
      }
      incr unsupplied
    }
  }
}
if {$unsupplied} {
  puts "FAIL $unsupplied supply pins unconnected"
  exit 1
}

set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr tree_buffers
  }
}
if {$tree_buffers} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# Signal wires are extracted once routed, else estimated. Only the wire values
# of the platform's RC file are taken, because its layer values would replace
# the kit's layer resistances in the grid analysis.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  source scripts/extracted_wires.tcl
  read_extracted_wires typ $reports/bist_ir_typ.spef
} else {
  set rc_file [open $platform/setRC.tcl]
  foreach line [split [read $rc_file] "\n"] {
    if {[string match set_wire_rc* $line]} {
      eval $line
    }
  }
  close $rc_file
  estimate_parasitics -placement
}

# BIST ACTIVITY
# Every root gate is open in BIST mode, so every register sees the core clock.
# The engines and ports are idle. Each macro is written through its BIST port
# in every cycle, the costlier of the two accesses in the macros' Liberty, with
# address and data bits changing every other cycle. The BIST engine's own
# outputs toggle at the same rate.
set_power_activity -input -activity 0.0

# The timer's activity does not follow case analysis through the pads, so the
# static inputs get their BIST-mode levels here.
set_power_activity -input_ports [get_ports {test_mode[1] rst_n spi_cs_n}] -activity 0.0 -duty 1.0
set_power_activity -input_ports [get_ports {test_mode[0] test_scan_en}] -activity 0.0 -duty 0.0

# Nor does it hold tie cells' outputs constant: it gives them half duty, so a
# gate enable that a metal-only change ORs with a spare group's tie-high read
# as open three cycles in four. They get their levels here.
set tie_high [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == sg13g2_tiehi" *] -filter "direction == output"]
set tie_low [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == sg13g2_tielo" *] -filter "direction == output"]
if {![llength $tie_high] || ![llength $tie_low]} {
  puts "FAIL no tie cells found"
  exit 1
}
set_power_activity -pins $tie_high -activity 0.0 -duty 1.0
set_power_activity -pins $tie_low -activity 0.0 -duty 0.0

set mbist_outputs [get_pins -quiet -filter "direction == output" u_core.u_mbist.*/*]
if {![llength $mbist_outputs]} {
  puts "FAIL no BIST engine cells found"
  exit 1
}
set_power_activity -pins $mbist_outputs -activity 0.5 -duty 0.5

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] != 9} {
  puts "FAIL [llength $macros] macros found, the design has 9"
  exit 1
}
foreach macro $macros {
  set_power_activity -pins [get_pins "$macro/A_BIST_EN $macro/A_BIST_MEN $macro/A_BIST_WEN"] -activity 0.0 -duty 1.0
  set_power_activity -pins [get_pins "$macro/A_BIST_REN $macro/A_MEN $macro/A_WEN $macro/A_REN"] -activity 0.0 -duty 0.0
  set_power_activity -pins [get_pins "$macro/A_BIST_ADDR* $macro/A_BIST_DIN*"] -activity 0.5 -duty 0.5
}

# The timer caps a pin's activity at one transition per slew time, so a slow
# clock net (no tree yet) would understate every access.
set clock_density [expr {2.0 / ([get_property [get_clocks core_clk] period] * 1e-9)}]
foreach macro $macros {
  set activity [lindex [get_property [get_pins $macro/A_BIST_CLK] activity] 0]
  if {$activity < 0.95 * $clock_density} {
    puts [format "FAIL %s/A_BIST_CLK toggles at %.3g per second, the core clock at %.3g" $macro $activity $clock_density]
    exit 1
  }
}

report_power > $reports/bist_power.txt
set macro_power 0.0
foreach macro $macros {
  set macro_power [expr {$macro_power + [lindex [sta::instance_power [get_cells $macro] [sta::cmd_scene]] 3]}]
}
set total_power [lindex [sta::design_power [sta::cmd_scene]] 3]
puts [format "BIST power %.1f mW, of which macros %.1f mW" [expr {$total_power * 1e3}] [expr {$macro_power * 1e3}]]

# SOURCES
# A source covers the pad cell's rail on the core side, the pin shape nearest
# the die centre. Where no grid wire meets that square, the solver feeds the
# nearest grid node.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set dbu [$block getDbUnitsPerMicron]

proc write_sources {net_name pad_master pin voltage path} {
  global block centre_x centre_y dbu
  set file [open $path w]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $pad_master} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} continue
    set best ""
    foreach geometry [$iterm getGeometries] {
      set rect [lindex $geometry 1]
      set x [expr {([$rect xMin] + [$rect xMax]) / 2.0}]
      set y [expr {([$rect yMin] + [$rect yMax]) / 2.0}]
      set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
      if {$best eq "" || $distance < $nearest} {
        set best [list $x $y]
        set nearest $distance
      }
    }
    set box [$inst getBBox]
    set size [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
    lassign $best x y
    puts $file [format "%.3f,%.3f,%.3f,%.3f" [expr {$x / $dbu}] [expr {$y / $dbu}] $size $voltage]
    incr count
  }
  close $file
  return $count
}

# ANALYSIS
set failures 0
foreach {net_name pad_master pin voltage} [list VDD sg13g2_IOPadVdd vdd $supply_voltage VSS sg13g2_IOPadVss vss 0.0] {
  set sources $reports/bist_ir_$net_name.sources
  set pads [write_sources $net_name $pad_master $pin $voltage $sources]
  if {[info exists ::env(CHECK_SOURCES)]} {
    set sources $::env(CHECK_SOURCES).$net_name
    set pads [llength [split [string trim [exec cat $sources]] "\n"]]
  }
  if {!$pads} {
    puts "FAIL no $pad_master pads on $net_name"
    exit 1
  }
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  set voltages $reports/bist_ir_$net_name.voltages.csv
  file delete $voltages
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages

  # Worst drop from the node voltages
  if {![file exists $voltages]} {
    puts "FAIL no voltage file for $net_name"
    exit 1
  }
  set file [open $voltages]
  gets $file header
  set worst ""
  set nodes 0
  while {[gets $file line] >= 0} {
    set value [lindex [split $line ","] end]
    if {![string is double -strict $value]} {
      puts "FAIL unparsed line in $voltages: $line"
      exit 1
    }
    set drop [expr {$voltage > 0 ? $voltage - $value : $value}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
    }
    incr nodes
  }
  close $file
  if {!$nodes} {
    puts "FAIL no node voltages for $net_name"
    exit 1
  }
  set worst_mv [expr {$worst * 1e3}]
  puts [format "%s feed points %d, worst static drop %.2f mV (%.2f%% of %.1f V), limit %.1f mV" \
    $net_name $pads $worst_mv [expr {100.0 * $worst / $supply_voltage}] $supply_voltage $drop_limit_mv]
  if {$worst_mv > $drop_limit_mv} {
    puts [format "FAIL %s drop %.2f mV above %.1f mV" $net_name $worst_mv $drop_limit_mv]
    incr failures
  }
}

if {$failures} {
  puts "BIST IR check: FAIL"
  exit 1
}
puts "BIST IR check: passed"
