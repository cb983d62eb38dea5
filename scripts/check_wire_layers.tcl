# Signal wires of a routed database stay on Metal1 to the top signal layer.
# Supply nets are the grid's and are not counted here.
set database $::env(CHECK_DATABASE)
set top_layer [lindex [split $::env(SIGNAL_LAYERS) -] end]
read_db $database
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]

# WIRES BY LAYER
set routed 0
set high_nets {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode in [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE $odb::dbWireDecoder_VIA]} {
      continue
    } else {
      set layer [$decoder getLayer]
    }
    if {[$layer getRoutingLevel] > $top_level} {
      dict set high_nets [$net getName] [$layer getName]
      break
    }
  }
}

if {$routed == 0} {
  puts "FAIL no routed signal net in $database"
  puts "wire layer check: FAIL"
  exit 1
}
puts "routed signal nets $routed, top signal layer $top_layer"
if {[dict size $high_nets]} {
  foreach name [lrange [dict keys $high_nets] 0 9] {
    puts "FAIL net $name has wire on [dict get $high_nets $name]"
  }
  puts "wire layer check: FAIL, [dict size $high_nets] signal nets above $top_layer"
  exit 1
}
puts "wire layer check: passed, no signal wire above $top_layer"
