set build $::env(FLOW_BUILD)
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build/final.odb"}]
set reports [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "$build/layout_checks"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set design_config signoff/pipewort.design.toml

# Sign-off adds the tri-state pad's own pin capacitance to the 10 pF board
# load and reads this pin over its tables in every mode and corner. Its figure
# is printed as the listed miss and does not fail here.
set listed_miss u_pad_spi_miso/pad

proc fail {message} {
  puts "FAIL $message"
  puts "capacitance check: FAIL"
  exit 1
}

if {$mode ni {func shift bist}} {
  fail "unknown mode $mode"
}

# VIEWS
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
switch $corner {
  slow {
    set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
    set macro_corner slow_1p08V_125C
  }
  typ {
    set libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
    set macro_corner typ_1p20V_25C
  }
  fast {
    set libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
    set macro_corner fast_1p32V_m55C
  }
  default {
    fail "unknown corner $corner"
  }
}
foreach master $macro_masters {
  lappend libs $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
}
foreach lib $libs {
  read_liberty $lib
}

if {![file exists $database]} {
  fail "no database $database"
}
read_db $database
read_sdc constraints/$mode.sdc
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]

# PARASITICS
# Each session extracts its own wires, so the SPEF is deleted once read.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  source scripts/extracted_wires.tcl
  set spef $reports/capacitance_${mode}_${corner}_[pid].spef
  read_extracted_wires $corner $spef
  file delete $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# LISTED PADS
set pad_reader {
import sys, tomllib
with open(sys.argv[1], "rb") as source:
    design = tomllib.load(source)
for entry in design.get("timing", {}).get("macro_pin", []):
    print("\n".join(entry["name"]))
}
if {[catch {exec python3 -c $pad_reader $design_config} pad_text]} {
  fail "pad list of $design_config not read: [lindex [split $pad_text \n] end]"
}
set patterns [split [string trim $pad_text] \n]
if {![llength $patterns]} {
  fail "$design_config lists no pad under timing.macro_pin"
}
set listed {}
foreach pattern $patterns {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    fail "$pattern of $design_config matches no pin"
  }
  foreach pin $pins {
    dict set listed [string map {\\ ""} [get_full_name $pin]] $pin
  }
}
if {![dict exists $listed $listed_miss]} {
  fail "$listed_miss is not among the pads of $design_config"
}

# TABLE RANGES
# A listed pad is held to the largest total_output_net_capacitance index of
# its delay and transition tables. Where the tables differ, the smallest of
# those indices is taken.
proc group_body {text start} {
  set depth 0
  set index $start
  while {[regexp -indices -start $index {[{}]} $text brace]} {
    set index [lindex $brace 0]
    if {[string index $text $index] eq "\{"} {
      incr depth
    } else {
      incr depth -1
    }
    if {$depth == 0} {
      return [string range $text $start+1 $index-1]
    }
    incr index
  }
  error "group at character $start is not closed"
}

proc find_group {text kind name} {
  set opening [format {\y%s\s*\(\s*"?%s"?\s*\)\s*\{} $kind $name]
  if {![regexp -indices $opening $text match]} {
    error "no $kind $name"
  }
  return [group_body $text [lindex $match 1]]
}

proc table_range {path cell_name pin_name} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text "" text
  regsub -all {\\\n} $text " " text
  if {![regexp -nocase {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*"?(pf|ff)"?\s*\)} $text -> count unit]} {
    error "$path has no capacitive_load_unit"
  }
  set scale [expr {$count * ([string tolower $unit] eq "ff" ? 1e-3 : 1.0)}]
  set pin [find_group [find_group $text cell $cell_name] pin $pin_name]

  set largest {}
  set tables {\y(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(\s*"?(\w+)"?\s*\)\s*\{}
  foreach {match kind template} [regexp -all -indices -inline $tables $pin] {
    set table [group_body $pin [lindex $match 1]]
    set template [string range $pin {*}$template]
    set axes [find_group $text lu_table_template $template]
    if {![regexp {variable_([123])\s*:\s*"?total_output_net_capacitance"?\s*;} $axes -> axis]} {
      error "template $template has no total_output_net_capacitance axis"
    }
    set index "index_$axis\\s*\\(\\s*\"(\[^\"\]*)\""
    if {![regexp $index $table -> values] && ![regexp $index $axes -> values]} {
      error "[string range $pin {*}$kind] of $cell_name/$pin_name has no index_$axis"
    }
    lappend largest [expr {[tcl::mathfunc::max {*}[split [string map {" " ""} $values] ,]] * $scale}]
  }
  if {![llength $largest]} {
    error "$cell_name/$pin_name has no delay table"
  }
  return [tcl::mathfunc::min {*}$largest]
}

set scene [sta::cmd_scene]
set pad_figures {}
foreach name [dict keys $listed] {
  set pin [dict get $listed $name]
  set cell [get_cells -of_objects $pin]
  set cell_name [get_property $cell ref_name]
  set library [get_property [get_property [get_lib_cells -of_objects $cell] library] filename]
  if {[catch {table_range $library $cell_name [get_property $pin lib_pin_name]} limit]} {
    fail "no table limit for $name in $library: $limit"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    fail "$name has no net"
  }
  dict set pad_figures $name [list [expr {[$net capacitance $scene max] * 1e12}] $limit "$cell_name tables"]
}

# PINS
# Every pin that carries a limit at this corner, from the timer's own check.
# The timer leaves out pins that the mode's case analysis holds constant. Any
# line of its report that is not understood fails the check.
set pin_count [llength [$block getBTerms]]
foreach inst [$block getInsts] {
  incr pin_count [llength [$inst getITerms]]
}
file mkdir $reports
set report $reports/capacitance_${mode}_${corner}_[pid].rpt
report_check_types -max_capacitance -verbose -max_count $pin_count -digits 6 > $report

set unit [expr {[sta::capacitance_ui_sta 1.0] * 1e12}]
set entry_lines [list \
  {^Pin (\S+) [\^v]( \(corner \S+\))?$} \
  {^max capacitance +(-?[0-9.eE+-]+)$} \
  {^capacitance +(-?[0-9.eE+-]+)$} \
  {^(-+)$} \
  {^Slack +-?[0-9.eE+-]+ \((MET|VIOLATED)\)$}]
set figures {}
set stage 0
set file [open $report]
while {[gets $file line] >= 0} {
  if {$stage == 0 && ($line eq "" || $line eq "max capacitance")} continue
  if {![regexp [lindex $entry_lines $stage] $line -> value]} {
    fail "line of the timer's capacitance report not understood: '$line'"
  }
  set field($stage) $value
  if {$stage < 4} {
    incr stage
    continue
  }
  dict set figures [string map {\\ ""} $field(0)] [list [expr {$field(2) * $unit}] [expr {$field(1) * $unit}] max_capacitance]
  set stage 0
}
close $file
file delete $report
if {$stage != 0} {
  fail "capacitance report ends inside the entry of $field(0)"
}
if {![dict size $figures]} {
  fail "the timer checked no pin"
}

# Antenna diodes aside
set diodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
    dict set diodes [string map {\\ ""} [$inst getName]] 1
  }
}
foreach name [dict keys $figures] {
  if {[dict exists $listed $name] || [dict exists $diodes [file dirname $name]]} {
    dict unset figures $name
  }
}
set figures [dict merge $figures $pad_figures]

# REPORT
set failures {}
set worst ""
set worst_ratio -1.0
dict for {name figure} $figures {
  lassign $figure load limit source
  if {$name eq $listed_miss} continue
  if {$limit <= 0} {
    fail "$name has a limit of $limit pF ($source)"
  }
  if {$load / $limit > $worst_ratio} {
    set worst_ratio [expr {$load / $limit}]
    set worst $name
  }
  if {$load > $limit} {
    lappend failures [format "FAIL %s %.4f pF over %.4f pF (%s)" $name $load $limit $source]
  }
}

lassign [dict get $figures $worst] load limit source
lassign [dict get $figures $listed_miss] miss_load miss_limit
puts [format "%s mode, %s corner, %s wires: %d pins checked, worst %s %.4f pF against %.4f pF (%s), listed miss %s %.4f pF against %.4f pF" \
  $mode $corner [expr {$routed ? "extracted" : "estimated"}] [dict size $figures] \
  $worst $load $limit $source $listed_miss $miss_load $miss_limit]
foreach line $failures {
  puts $line
}
if {[llength $failures]} {
  puts "capacitance check: FAIL"
  exit 1
}
puts "capacitance check: PASS"
