set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set handoff $::env(HANDOFF_DIR)
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# LEF AGAINST GDS
# With CHECK_LEF set, the script checks that abstract against the GDS and
# writes no view. GDS_LABELS holds the die box and the top cell's labels
# (layer/datatype, text, x, y in um); the stream map names each label layer.
if {[info exists ::env(CHECK_LEF)]} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $::env(CHECK_LEF)
  set master [[ord::get_db] findMaster pipewort_chip]
  if {$master eq "NULL"} {
    error "$::env(CHECK_LEF) holds no macro pipewort_chip"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  set label_layers {}
  set map [open $::env(STREAM_MAP)]
  foreach line [split [read $map] \n] {
    if {[regexp {^NAME\s+(\S+)/PIN\s+(\d+)\s+(\d+)} $line -> layer number datatype]} {
      dict set label_layers $number/$datatype $layer
    }
  }
  close $map

  set die {}
  set labels {}
  set dump [open $::env(GDS_LABELS)]
  foreach line [split [read $dump] \n] {
    switch -- [lindex $line 0] {
      die {
        set die [lmap value [lrange $line 1 4] { expr {round($value * $dbu)} }]
      }
      label {
        lassign $line - layer text x y
        lappend labels [list $layer $text [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
      }
      "" {}
      default {
        error "$::env(GDS_LABELS): line not understood: $line"
      }
    }
  }
  close $dump
  if {![llength $die] || ![llength $labels]} {
    error "$::env(GDS_LABELS) holds no die box or no label"
  }

  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} continue
        dict lappend shapes [$mterm getName] [list [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set misses 0
  proc miss {message} {
    puts "FAIL $message"
    incr ::misses
  }

  # Die
  set outline [list 0 0 [$master getWidth] [$master getHeight]]
  if {$outline ne $die} {
    miss "die: LEF outline $outline, GDS top cell $die (database units)"
  }

  # Every label on a pin shape of its name
  set labelled {}
  foreach label $labels {
    lassign $label layer text x y
    if {![dict exists $label_layers $layer]} {
      miss "label $text on GDS layer $layer, which the stream map names no pin layer"
      continue
    }
    set found 0
    set pin_shapes {}
    if {[dict exists $shapes $text]} {
      set pin_shapes [dict get $shapes $text]
    }
    foreach shape $pin_shapes {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$shape_layer eq [dict get $label_layers $layer] && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set found 1
        dict lappend labelled $text [list $shape_layer $x $y]
      }
    }
    if {!$found} {
      miss [format "pin %s: GDS label at (%.3f, %.3f) on %s lies on no LEF shape of the pin" \
        $text [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [dict get $label_layers $layer]]
    }
  }

  # Every bond pad of a pin labelled at its centre
  # A pin's square shapes are its bond pads; straps and rings are long bars.
  set bond_pads 0
  dict for {name pin_shapes} $shapes {
    if {![dict exists $labelled $name]} {
      miss "pin $name has no label in the GDS"
      continue
    }
    foreach shape $pin_shapes {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$x1 - $x0 != $y1 - $y0} continue
      incr bond_pads
      set centre [list $shape_layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      if {$centre ni [dict get $labelled $name]} {
        miss [format "pin %s: LEF bond pad centred at (%.3f, %.3f) on %s has no GDS label there" $name \
          [expr {[lindex $centre 1] / double($dbu)}] [expr {[lindex $centre 2] / double($dbu)}] $shape_layer]
      }
    }
  }

  puts [format "die %.3f x %.3f um, %d labels, %d pins, %d bond pads" \
    [expr {[lindex $die 2] / double($dbu)}] [expr {[lindex $die 3] / double($dbu)}] \
    [llength $labels] [dict size $shapes] $bond_pads]
  if {$misses} {
    puts "LEF CHECK FAIL: $misses misses"
    exit 1
  }
  puts "LEF CHECK PASS"
  exit 0
}

file mkdir $handoff
read_db $::env(HANDOFF_SOURCE)/final.odb

# LEF ABSTRACT
write_abstract_lef $handoff/pipewort_chip.lef

# PARASITICS
# Cut resistances in ohms as sign-off's extraction sets them, from the kit's
# LEF. The database keeps the platform's set_layer_rc values, a tenth of those.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules

# The kit's extraction rules hold one model. Sign-off scales its capacitance
# by 1.12 at the slow corner and by 0.88 at the fast one, and so do these
# files; grep stops the stage if the unit line was not replaced.
write_spef $handoff/pipewort_chip_typ.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $handoff/pipewort_chip_typ.spef > $handoff/pipewort_chip_$corner.spef
  exec grep -q "^\\*C_UNIT $scale PF\$" $handoff/pipewort_chip_$corner.spef
}
foreach corner {slow typ fast} {
  if {![file size $handoff/pipewort_chip_$corner.spef]} {
    error "no SPEF was written for the $corner corner"
  }
}
