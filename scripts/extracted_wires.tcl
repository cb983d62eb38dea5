# Extracted wires for the project's own layout checks.
# extract_parasitics keeps its result in the database, and the timer does not
# read it from there: without write_spef and read_spef the checks timed every
# routed net as a bare pin load (the skew check read 0.000 pF of wire on a
# clock net that the flow's extraction gives 0.645 pF). Capacitance is scaled
# as sign-off scales it: 1.12 at the slow corner, 1.0 at typical, 0.88 at the
# fast one. The check stops if the file holds fewer nets than the design.
proc read_extracted_wires {corner spef} {
  set scales {slow 1.12 typ 1.0 fast 0.88}
  if {![dict exists $scales $corner]} {
    puts "FAIL no capacitance scale for corner $corner"
    exit 1
  }
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  file mkdir [file dirname $spef]
  write_spef $spef.raw
  set scale [dict get $scales $corner]
  exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef.raw > $spef
  file delete $spef.raw
  set nets 0
  set unit 0
  set file [open $spef]
  while {[gets $file line] >= 0} {
    if {[string match "\*D_NET *" $line]} {
      incr nets
    } elseif {$line eq "*C_UNIT $scale PF"} {
      set unit 1
    }
  }
  close $file
  set signal_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr signal_nets
    }
  }
  if {!$unit || $nets < $signal_nets} {
    puts "FAIL $spef holds $nets nets of $signal_nets routed, capacitance unit scaled: $unit"
    exit 1
  }
  read_spef $spef
  puts "Extracted wires: $nets nets, capacitance times $scale, from $spef"
}
