set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(POWER_CORNER)
set work $::env(POWER_WORK)
file mkdir $work

# VIEWS
set corner_names {typ {stdcell_typ_1p20V_25C io_typ_1p2V_3p3V_25C typ_1p20V_25C}
                  slow {stdcell_slow_1p08V_125C io_slow_1p08V_3p0V_125C slow_1p08V_125C}}
lassign [dict get $corner_names $corner] stdcell_view io_view sram_view
read_liberty $platform/lib/sg13g2_$stdcell_view.lib
read_liberty $platform/lib/sg13g2_$io_view.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram/lib/${master}_$sram_view.lib
}

read_db $::env(POWER_DB)
read_sdc constraints/func.sdc

# PARASITICS
# Routed wires are extracted, and wires before routing are estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  source scripts/extracted_wires.tcl
  read_extracted_wires $corner $work/idle_power_$corner.spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Clocks stay ideal before the tree is built, because an unbuffered clock net
# would give slews far beyond the Liberty tables.
if {[llength [get_cells -quiet clkbuf*]]} {
  set_propagated_clock [all_clocks]
}

# ACTIVITY WINDOWS
# The simulation ends at the window's end, and its SAIF counts from time 0.
# DURATION is cut to the window and T0 loses the time before it, so that
# activity and duty are those of the window alone. The reader takes one top
# instance, so the package's block is left out.
proc window_saif {name path from_ns to_ns top} {
  if {![file exists $path]} {
    error "$name: no activity file $path"
  }
  set from_ps [expr {wide(round($from_ns * 1000.0))}]
  set to_ps [expr {wide(round($to_ns * 1000.0))}]
  if {$to_ps <= $from_ps} {
    error "$name: window $from_ns to $to_ns ns is empty"
  }

  set source [open $path]
  set lines [split [read $source] "\n"]
  close $source
  set kept {}
  set skipping 0
  set duration ""
  set tops 0
  foreach line $lines {
    if {[regexp {^ \(INSTANCE (\S+)} $line -> instance]} {
      set skipping [expr {$instance ne $top}]
      if {!$skipping} {
        incr tops
      }
    }
    if {$skipping} {
      if {$line eq " )"} {
        set skipping 0
      }
      continue
    }
    if {[regexp {^\(TIMESCALE (.*)\)$} $line -> timescale] && $timescale ne "1ps"} {
      error "$name: $path has a time scale of $timescale, not 1ps"
    }
    if {[regexp {^\(DURATION ([0-9]+)\)$} $line -> duration]} {
      set line "(DURATION [expr {$to_ps - $from_ps}])"
    } elseif {[regexp {^(\s*\(\S+ \(T0 )([0-9]+)(\).*)$} $line -> head value tail]} {
      set line "$head[expr {max(0, $value - $from_ps)}]$tail"
    }
    lappend kept $line
  }
  if {$duration eq ""} {
    error "$name: $path has no DURATION"
  }
  if {abs($duration - $to_ps) > 1000} {
    error "$name: $path ends at $duration ps, not at the window's end $to_ps ps"
  }
  if {$tops != 1} {
    error "$name: $path has no instance $top"
  }

  set window_path $::work/$name.saif
  set target [open $window_path w]
  puts -nonewline $target [join $kept "\n"]
  close $target
  return $window_path
}

# Returns {sequential combinational clock macro pad total} in watts.
proc group_power {name} {
  set report $::work/$name.power.txt
  report_power > $report
  set source [open $report]
  set text [read $source]
  close $source
  set figures {}
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    set number {[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?}
    if {![regexp -line "^$group\\s+($number)\\s+($number)\\s+($number)\\s+($number)" $text -> internal switching leakage total]} {
      error "$name: no $group line in the power report"
    }
    lappend figures $total
  }
  return $figures
}

# Share of pins whose activity comes from the SAIF
proc annotated_share {name} {
  set report $::work/$name.annotation.txt
  report_activity_annotation > $report
  set source [open $report]
  set text [read $source]
  close $source
  set pins 0
  set annotated ""
  foreach {line origin count} [regexp -all -inline -line {^(\S+)\s+([0-9]+)$} $text] {
    # The unannotated count wraps below zero when the SAIF also covers the
    # top ports, so a count past 2^63 is read as none.
    if {$count > 9223372036854775807} {
      set count 0
    }
    incr pins $count
    if {$origin eq "saif"} {
      set annotated $count
    }
  }
  if {$annotated eq "" || $pins == 0} {
    error "$name: no SAIF count in the activity annotation report"
  }
  return [expr {$annotated / double($pins)}]
}

set scope $::env(SAIF_SCOPE)
set results {}
foreach window {workload idle} {
  set upper [string toupper $window]
  set path [window_saif $window $::env(${upper}_SAIF) $::env(${upper}_FROM_NS) $::env(${upper}_TO_NS) \
    [lindex [split $scope /] 0]]
  sta::unset_power_activity
  read_saif -scope $scope $path
  set share [annotated_share $window]
  if {$share < 0.9} {
    error "$window: only [format %.1f [expr {100.0 * $share}]]% of pins have activity from the simulation"
  }
  lassign [group_power $window] sequential combinational clock macro pad total
  set standard [expr {$sequential + $combinational + $clock}]
  dict set results $window [list $standard $sequential $combinational $clock $macro $pad $total $share]
}

# REPORT
set report [open $work/idle_power.txt w]
foreach channel [list stdout $report] {
  puts $channel "corner $corner"
  puts $channel [format "%-9s %12s %12s %12s %12s %12s %12s %10s" window standard_mW sequential_mW \
    combinational_mW clock_mW macro_mW pad_mW annotated]
  foreach window {workload idle} {
    lassign [dict get $results $window] standard sequential combinational clock macro pad total share
    puts $channel [format "%-9s %12.3f %12.3f %12.3f %12.3f %12.3f %12.3f %9.1f%%" $window \
      [expr {1e3 * $standard}] [expr {1e3 * $sequential}] [expr {1e3 * $combinational}] \
      [expr {1e3 * $clock}] [expr {1e3 * $macro}] [expr {1e3 * $pad}] [expr {100.0 * $share}]]
  }
}

set full [lindex [dict get $results workload] 0]
set idle [lindex [dict get $results idle] 0]
if {$full <= 0.0} {
  close $report
  error "full-load standard-cell power is $full W"
}
set ratio [expr {$idle / $full}]
set limit $::env(IDLE_LIMIT)
set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
foreach channel [list stdout $report] {
  puts $channel [format "idle_power_ratio %.4f limit %.2f" $ratio $limit]
  puts $channel "IDLE POWER $verdict"
}
close $report
if {$verdict ne "PASS"} {
  exit 1
}
