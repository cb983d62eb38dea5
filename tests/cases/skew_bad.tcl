# A detour of delay cells is put between one leaf clock buffer and its
# registers, so that those registers are clocked about 2 ns late. The buffer
# is the first whose name matches BAD_BUFFER (a leaf of the core clock's tree
# unless given) and that drives a register.
set pattern [expr {[info exists ::env(BAD_BUFFER)] ? $::env(BAD_BUFFER) : "clkbuf_leaf_*"}]
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]
set delay_master [$db findMaster sg13g2_dlygate4sd3_1]

set leaf ""
foreach inst [$block getInsts] {
  if {![string match $pattern [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set leaf $inst
      break
    }
  }
  if {$leaf ne ""} {
    break
  }
}
if {$leaf eq ""} {
  error "no clock buffer $pattern that drives a register in $::env(CHECK_DATABASE)"
}
set leaf_output [$leaf findITerm X]
set leaf_net [$leaf_output getNet]
set loads {}
foreach iterm [$leaf_net getITerms] {
  if {$iterm ne $leaf_output && [$iterm isInputSignal]} {
    lappend loads $iterm
  }
}

lassign [$leaf getLocation] x y
set feed $leaf_net
for {set stage 0} {$stage < 6} {incr stage} {
  set delay [odb::dbInst_create $block $delay_master "skew_detour_$stage"]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $feed
  set feed [odb::dbNet_create $block "skew_detour_$stage"]
  [$delay findITerm X] connect $feed
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $feed
}
global_connect
puts "detour of 6 delay cells behind [$leaf getName], [llength $loads] loads"
write_db $::env(BAD_DATABASE)
