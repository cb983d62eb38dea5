set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
set check $::env(HANDOFF_CHECK)
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# VIEWS OF ONE CORNER
# Each corner runs in a session of its own. With several corners loaded, the
# fast view would get the slow corner's delays. The pads' views come from the
# kit at every corner, as in sign-off.
set views {
  slow {stdcell_slow_1p08V_125C io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {stdcell_typ_1p20V_25C io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {stdcell_fast_1p32V_m40C io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] stdcell_view io_view sram_view

# The worst slack of the paths from an input or to an output, and whether
# they start at a clock; an empty list where no path is timed.
proc port_slack {port side} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  set worst {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [expr {[get_property $end startpoint_clock] ne "NULL"}]]
    }
  }
  return $worst
}

# LIBERTY AGAINST THE FLAT LAYOUT
# With CHECK_LIBERTY set, the script times that view of the corner as a black
# box in a wrapper, with the constraints and reference slacks that the func
# session of the corner wrote into HANDOFF_CHECK, and writes no view.
if {[info exists ::env(CHECK_LIBERTY)]} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $handoff/pipewort_chip.lef
  read_liberty $::env(CHECK_LIBERTY)
  set misses 0
  proc miss {message} {
    puts "FAIL $message"
    incr ::misses
  }

  # Operating point of the view
  set liberty [open $::env(CHECK_LIBERTY)]
  set view_text [read $liberty]
  close $liberty
  set kit_liberty [open $platform/lib/sg13g2_$stdcell_view.lib]
  set kit_text [read $kit_liberty]
  close $kit_liberty
  foreach attribute {nom_voltage nom_temperature} {
    set pattern "$attribute\\s*:\\s*(\[-0-9.\]+)"
    set expected none
    set value none
    regexp $pattern $kit_text -> expected
    regexp $pattern $view_text -> value
    if {$value eq "none" || $value != $expected} {
      miss "view $attribute $value, the $corner corner's $expected"
    }
  }

  # Wrapper
  set master [[ord::get_db] findMaster pipewort_chip]
  set directions {}
  set bits {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set name [$mterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
      dict lappend bits $name $bit
    }
    dict set directions $name [expr {[$mterm getIoType] eq "INPUT" ? "input" : "output"}]
  }
  set wrapper [open $check/model_top.v w]
  puts $wrapper "module pipewort_model ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    set range ""
    if {[dict exists $bits $name]} {
      set indices [lsort -integer [dict get $bits $name]]
      set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    puts $wrapper "  $direction $range$name;"
  }
  puts $wrapper "  pipewort_chip u_chip ([join [lmap name [dict keys $directions] { string cat .$name ($name) }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $check/model_top.v
  link_design pipewort_model

  read_sdc $check/model_$corner.sdc
  sta::set_recovery_removal_checks_enabled 1

  # Slack of each port against the reference
  # A tenth of the specification's 50 ps hold uncertainty, the smallest
  # figure that a port budget is set with, so a difference within it changes
  # no budget. The files' rounding is under 0.01 ps.
  set tolerance 0.005
  set reference [open $check/port_slack_$corner.txt]
  set compared 0
  set largest 0.0
  set listed {}
  foreach line [split [string trim [read $reference]] \n] {
    lassign $line name side flat clocked
    lappend listed $name/$side
    set port [get_ports $name]
    set check_name [expr {$side eq "max" ? "setup" : "hold"}]
    if {!$clocked} {
      puts "NOT COMPARED $name $check_name: bound only by set_max_delay -ignore_clock_latency, where the view's arc counts from its clock pin"
      continue
    }
    set model [port_slack $port $side]
    if {![llength $model]} {
      miss "port $name $check_name: no path in the view, $flat ns on the layout"
      continue
    }
    set difference [expr {abs([lindex $model 0] - $flat)}]
    set largest [expr {max($largest, $difference)}]
    incr compared
    set text [format "port %s %s: view %.4f ns, layout %.4f ns, difference %.6f ns" \
      $name $check_name [lindex $model 0] $flat $difference]
    if {$difference <= $tolerance} {
      puts "PASS $text"
    } else {
      miss $text
    }
  }
  close $reference

  # A path in the view that the layout lacks
  foreach port [get_ports *] {
    set name [get_full_name $port]
    foreach side {max min} {
      if {$side eq "min" && [get_property $port direction] ne "input"} continue
      if {"$name/$side" in $listed} continue
      if {[llength [port_slack $port $side]]} {
        miss "port $name $side: a path in the view, none on the layout"
      }
    }
  }

  puts [format "%s corner: %d slacks compared, largest difference %.6f ns, tolerance %.3f ns" \
    $corner $compared $largest $tolerance]
  if {$misses || !$compared} {
    puts "LIBERTY CHECK FAIL: $misses misses"
    exit 1
  }
  puts "LIBERTY CHECK PASS"
  exit 0
}

set mode $::env(MODE)
read_liberty $platform/lib/sg13g2_$stdcell_view.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_$io_view.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_view.lib
}

read_db $::env(HANDOFF_SOURCE)/final.odb
read_spef $handoff/pipewort_chip_$corner.spef

# CONSTRAINTS
# The parasitics are read first, because the host pins' budgets count from
# the mean clock arrival that the SDC measures on the extracted tree. They are
# read again after it, since the timer keeps each net's reduced model from
# that measurement, which the SDC's later set_load does not reach.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $handoff/pipewort_chip_$corner.spef
sta::set_recovery_removal_checks_enabled 1

# Sign-off reads the SDC of each mode at the slow corner, where the host
# pins' reference register is chosen, so the hand-off SDC is written there.
# It holds the chosen register by name and no longer needs the helper.
if {$corner eq "slow"} {
  write_sdc -no_timestamp -digits 4 $handoff/$mode.sdc
}
if {$mode ne "func"} {
  exit 0
}

# TIMING VIEW
write_timing_model -library_name pipewort_chip_$corner -cell_name pipewort_chip \
  $handoff/pipewort_chip_$corner.lib

# REFERENCE FOR THE LIBERTY CHECK
# write_timing_model sets the derates aside, so the view carries none, and the
# layout's port slacks are taken without them too. Output hold is left out,
# because the view holds only the late clock-to-output delay.
file mkdir $check
unset_timing_derate
set reference [open $check/port_slack_$corner.txt w]
foreach port [get_ports *] {
  foreach side {max min} {
    if {$side eq "min" && [get_property $port direction] ne "input"} continue
    set worst [port_slack $port $side]
    if {[llength $worst]} {
      puts $reference [format "%s %s %.6f %d" [get_full_name $port] $side {*}$worst]
    }
  }
}
close $reference

# The view has no reference register inside, so each output delay that
# counts from one takes the register's clock arrival at this corner instead.
write_sdc -no_timestamp -digits 6 $check/constraints_$corner.sdc
set source [open $check/constraints_$corner.sdc]
set model [open $check/model_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {[regexp {^(set_timing_derate|set_driving_cell)} $line]} {
    # The view's arcs already hold the board driver's delay at each input.
    continue
  }
  regsub {^current_design .*} $line {current_design pipewort_model} line
  if {[regexp {^(set_(?:in|out)put_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> \
      command delay before pin after]} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set arrival [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
    set line [format "%s %.6f %s%s" $command [expr {$delay - $arrival}] $before $after]
  }
  puts $model $line
}
close $source
close $model

# THREE-STATE OUTPUT
# write_timing_model carries the worst arrival at spi_miso without board load
# along the load axis with the pad's data arc only. The enable arc gains delay
# faster with load, so from a few pF the path from miso_oe_reg through c2p_en
# is later, and the view missed it. Each spi_miso delay entry of a clock's arc
# is raised to the flat layout's worst arrival at its load, and never lowered.
# This runs last, because it moves the port's load.
set view_file $handoff/pipewort_chip_$corner.lib
set liberty [open $view_file]
set lines [split [read $liberty] \n]
close $liberty

set port [get_ports spi_miso]
set templates {}
set pin {}
set tables 0
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  if {[regexp {lu_table_template\((\w+)\)} $line -> template]} {
    dict set templates $template [string trim [lindex $lines $i+1]]
  }
  regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin
  if {$pin ne "spi_miso"} continue
  regexp {^\s*capacitance : ([0-9.]+);} $line -> pin_capacitance
  if {[regexp {^\s*timing\(\)} $line]} {
    set related {}
    set timing_type {}
  }
  regexp {related_pin : "([^"]+)"} $line -> related
  regexp {timing_type : (\w+);} $line -> timing_type
  if {![regexp {^\s*cell_(rise|fall)\((\w+)\)} $line -> output_edge template]} continue

  # Clock edge of the arc
  set clock {}
  foreach candidate [all_clocks] {
    if {$related in [lmap source [get_property $candidate sources] { get_full_name $source }]} {
      set clock $candidate
    }
  }
  if {$clock eq {}} continue
  if {$timing_type ni {rising_edge falling_edge}} {
    error "spi_miso $timing_type arc from clock pin $related is not from a clock edge"
  }
  set launch [expr {$timing_type eq "rising_edge" ? "rise" : "fall"}]
  set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$launch eq "rise" ? 0 : 1}]]]

  # Table on the load axis alone
  set index_line [string trim [lindex $lines $i+1]]
  set values_line [lindex $lines $i+2]
  if {[dict get $templates $template] ne "variable_1 : total_output_net_capacitance;"
      || ![regexp {^index_1\("([^"]+)"\);$} $index_line -> loads]
      || ![regexp {^(\s*values\(")([^"]+)("\);)$} $values_line -> head values tail]} {
    error "spi_miso cell_$output_edge table in $view_file is not on the load axis alone"
  }
  set loads [split [string map {" " ""} $loads] ,]
  set values [split $values ,]

  # Flat arrival at each load
  # An index is the pad's whole load, which holds the port's own wire
  # capacitance, the pin capacitance of the view.
  set raised {}
  foreach load $loads value $values {
    set_load [expr {$load - $pin_capacitance}] $port
    set ends [find_timing_paths -${launch}_from $clock -${output_edge}_to $port -path_delay max \
      -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      error "no $output_edge path from $related to spi_miso at $load pF"
    }
    set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
    set flat [format %.5f [expr {$arrival - $edge_time}]]
    if {$flat > $value} {
      puts "spi_miso cell_$output_edge at $load pF: $value raised to $flat"
      set value $flat
    }
    lappend raised $value
  }
  lset lines $i+2 "$head[join $raised ,]$tail"
  incr tables
}
if {!$tables} {
  error "$view_file holds no spi_miso delay table from a clock"
}

set liberty [open $view_file w]
puts -nonewline $liberty [join $lines \n]
close $liberty
