# Paths through the ECO's logic, with extracted wires, at one corner a
# session: setup at slow and hold at fast, in the func mode. ECO_TIMING_STEP
# before reads release 1.0's database and reports the paths through the pins
# that the plan moves; after reads the ECO's database and reports the paths
# through the spare cells that the plan takes and through the moved pins.
set build $::env(FLOW_BUILD)
file mkdir $build/reports
set database $::env(ECO_TIMING_DATABASE)
set step $::env(ECO_TIMING_STEP)
set corner $::env(ECO_TIMING_CORNER)

# VIEWS
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
switch $corner {
  slow {
    set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
    set macro_corner slow_1p08V_125C
    set delay max
  }
  fast {
    set libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
    set macro_corner fast_1p32V_m55C
    set delay min
  }
  default {
    error "unknown corner $corner"
  }
}
foreach master $macro_masters {
  lappend libs $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
}
foreach lib $libs {
  read_liberty $lib
}
read_db $database
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source scripts/extracted_wires.tcl
read_extracted_wires $corner $build/eco_timing_${step}_$corner.spef

# PINS FROM THE PLAN
set pins {}
foreach line [split [string trim [exec cat $::env(ECO_PLAN)]] "\n"] {
  switch [lindex $line 0] {
    eco_move {
      lappend pins {*}[get_pins "[lindex $line 1]/[lindex $line 2]"]
    }
    eco_spare {
      if {$step eq "after"} {
        lappend pins {*}[get_pins -of_objects [get_cells [lindex $line 1]] -filter "direction == output"]
      }
    }
    eco_connect {
      # An existing net that the plan loads with a spare's input is slower
      # after the change on every path through it, not only on those through
      # the spare, so its driver counts too.
      set net_name [lindex $line 3]
      if {$step eq "after" && ![string match eco_* $net_name] && ![string match spare_* $net_name]} {
        set net [get_nets -quiet $net_name]
        if {![llength $net]} {
          set net [get_nets -quiet [string map {[ \\[ ] \\]} $net_name]]
        }
        if {![llength $net]} {
          error "net $net_name of the plan not found in $database"
        }
        lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
      }
    }
  }
}
if {![llength $pins]} {
  error "no pin of the plan found in $database"
}

# REPORT
set report $build/reports/eco_paths_${step}_$corner.txt
report_checks -through $pins -path_delay $delay -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report
puts "ECO timing $step at $corner: worst path through the plan's pins [string trim [exec grep -m1 slack $report]]"

# GUARDED NETS
# With ECO_TIMING_GUARD set, a later metal-only change on this database keeps
# its new wires away from the nets of this change: every net that the plan
# connects (its spare cells' inputs and outputs and the existing nets that it
# loads, the spares' tie nets aside) and every net on a path through the
# change whose slack is below ECO_GUARD_SLACK, up to three paths an endpoint.
if {[info exists ::env(ECO_TIMING_GUARD)] && $::env(ECO_TIMING_GUARD) ne ""} {
  if {$step ne "after" || $delay ne "max"} {
    error "guarded nets are found after the change at the slow corner"
  }
  set guard [dict create]
  foreach line [split [string trim [exec cat $::env(ECO_PLAN)]] "\n"] {
    if {[lindex $line 0] eq "eco_connect" && ![regexp {^spare_\d+_(low_\d+|high)$} [lindex $line 3]]} {
      dict set guard [lindex $line 3] plan
    }
  }
  set path_ends [find_timing_paths -through $pins -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 3 -slack_max $::env(ECO_GUARD_SLACK)]
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {[llength $net] && ![dict exists $guard [get_full_name $net]]} {
        dict set guard [get_full_name $net] path
      }
    }
  }
  if {![llength $path_ends] || [dict size $guard] == 0} {
    error "no guarded net found"
  }
  set out [open $::env(ECO_TIMING_GUARD) w]
  puts $out [join [lsort [dict keys $guard]] "\n"]
  close $out
  puts "ECO guarded nets: [dict size $guard], from [llength $path_ends] paths through the change with slack below $::env(ECO_GUARD_SLACK) ns"
}

# WORST PATH THROUGH EACH SPARE CELL
# After the change, the worst slack through each spare cell's output and
# through each moved pin, with the pin's place, so that a plan can see which
# channel gate and which loads miss.
if {$step eq "after"} {
  set gates $build/reports/eco_gates_$corner.txt
  set out [open $gates w]
  set block [ord::get_db_block]
  foreach line [split [string trim [exec cat $::env(ECO_PLAN)]] "\n"] {
    set kind [lindex $line 0]
    if {$kind eq "eco_spare"} {
      set through [get_pins -of_objects [get_cells [lindex $line 1]] -filter "direction == output"]
      set what "spare [lindex $line 1] [lindex $line 2]"
    } elseif {$kind eq "eco_move"} {
      set through [get_pins "[lindex $line 1]/[lindex $line 2]"]
      set inst [$block findInst [lindex $line 1]]
      if {$inst eq "NULL"} {
        error "moved pin's cell [lindex $line 1] not in $database"
      }
      set at [$inst getLocation]
      set what [format "moved %s/%s %s at %.1f %.1f" [lindex $line 1] [lindex $line 2] [lindex $line 3] \
        [expr {[lindex $at 0] / 1000.0}] [expr {[lindex $at 1] / 1000.0}]]
    } else {
      continue
    }
    set path [find_timing_paths -through $through -path_delay $delay]
    if {![llength $path]} {
      error "no path through $what"
    }
    puts $out [format "%8.3f %s" [get_property $path slack] $what]
  }
  close $out
  puts "ECO timing after at $corner: slack through each spare cell and moved pin in $gates"
}
