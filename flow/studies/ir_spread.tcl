# Cluster static IR drop with the ways' current along their straps

set net_name $::env(IR_NET)
set model $::env(IR_MODEL)
set out_dir $::env(IR_OUT)
set way_mw $::env(IR_WAY_MW)
set supply_volts 0.7

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]

# Set the kit's resistances per square and per cut
proc set_layer_rc {args} {
  global tech
  array set option $args
  if {[info exists option(-layer)]} {
    set layer [$tech findLayer $option(-layer)]
    set width [expr {double([$layer getWidth]) / [$tech getDbUnitsPerMicron]}]
    $layer setResistance [expr {$option(-resistance) * 1000.0 * $width}]
  } else {
    [$tech findLayer $option(-via)] setResistance [expr {$option(-resistance) * 1000.0}]
  }
}
proc set_wire_rc {args} {}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  puts [format "ir_study: %s %.3f ohm" $name [[$tech findLayer $name] getResistance]]
}

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Give each top cell its power from the power report, whose names carry
# no escapes
set channel [open $::env(IR_POWER) r]
gets $channel
set watts [dict create]
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] name master internal switching leakage total
  if {$master ne "llc_bank"} { dict set watts $name $total }
}
close $channel
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    incr count
  }
}
if {$count != [dict size $watts]} {
  puts "ir_study: error: [expr {[dict size $watts] - $count}] cells of the power report are not in the database"
  exit 1
}
puts "ir_study: power of $count top cells read"

# Read the bank's macros and their analysis power
array set macro_mw {fakeram_256x128 4.0 fakeram_256x64 2.2 fakeram7_256x34 1.4}
set macros {}
set macro_total_mw 0.0
set macro_area 0.0
set channel [open $::env(IR_MACROS) r]
while {[gets $channel line] >= 0} {
  lassign $line master x y
  set lib_master [[ord::get_db] findMaster $master]
  set width [expr {double([$lib_master getWidth]) / $dbu}]
  set height [expr {double([$lib_master getHeight]) / $dbu}]
  lappend macros [list $x $y [expr {$x + $width}] [expr {$y + $height}] $macro_mw($master)]
  set macro_total_mw [expr {$macro_total_mw + $macro_mw($master)}]
  set macro_area [expr {$macro_area + $width * $height}]
}
close $channel

proc overlap {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} { return 0.0 }
  return [expr {$width * $height}]
}

set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "llc_bank"} { lappend ways $inst }
}
puts "ir_study: [llength $ways] ways of $way_mw mW, model $model"

if {$model eq "lumped"} {
  foreach way $ways { psm::set_inst_power $way [sta::cmd_scene] [expr {$way_mw / 1000.0}] }
} else {
  # Replace each way by sinks along its strap pins. Each sink is one
  # segment of a strap and draws the power of the tile of the bank that the
  # strap serves, with the macros at their analysis power and the rest of
  # the bank's power spread evenly over the logic.
  set bank [[ord::get_db] findMaster llc_bank]
  set bank_width [expr {double([$bank getWidth]) / $dbu}]
  set bank_height [expr {double([$bank getHeight]) / $dbu}]
  set logic_density [expr {($way_mw - $macro_total_mw) / ($bank_width * $bank_height - $macro_area)}]
  set segments $::env(IR_SEGMENTS)
  set layer [$tech findLayer M5]

  set straps {}
  foreach pin [[$bank findMTerm $net_name] getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M5"} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set strap_pitch [expr {double([lindex $straps 1 0] - [lindex $straps 0 0]) / $dbu}]

  # Weigh each segment by the bank's power in its tile
  set tiles {}
  set total_weight 0.0
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2.0 / $dbu}]
    set length [expr {($y1 - $y0) / double($segments)}]
    for {set i 0} {$i < $segments} {incr i} {
      set low [expr {round($y0 + $i * $length)}]
      set high [expr {round($y0 + ($i + 1) * $length)}]
      set tx0 [expr {$centre - $strap_pitch / 2}]
      set tx1 [expr {$centre + $strap_pitch / 2}]
      set ty0 [expr {double($low) / $dbu}]
      set ty1 [expr {double($high) / $dbu}]
      set weight [expr {$logic_density * ($tx1 - $tx0) * ($ty1 - $ty0)}]
      foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1 mw
        set shared [overlap $tx0 $ty0 $tx1 $ty1 $mx0 $my0 $mx1 $my1]
        set weight [expr {$weight + $shared * ($mw / (($mx1 - $mx0) * ($my1 - $my0)) - $logic_density)}]
      }
      lappend tiles [list $x0 $low $x1 $high $weight]
      set total_weight [expr {$total_weight + $weight}]
    }
  }

  # Make one sink master for each segment length. They come from a LEF of
  # their own, because masters made in odb alone have no cell in the timer's
  # network and the solver stops on them.
  set heights [lsort -unique -integer [lmap tile $tiles {expr {[lindex $tile 3] - [lindex $tile 1]}}]]
  set strap_width [expr {[lindex $straps 0 2] - [lindex $straps 0 0]}]
  set lef_file $out_dir/ir_sinks_$net_name.lef
  set channel [open $lef_file w]
  puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  foreach height $heights {
    set width_um [expr {double($strap_width) / $dbu}]
    set height_um [expr {double($height) / $dbu}]
    puts $channel "MACRO ir_sink_${net_name}_$height\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $width_um BY $height_um ;"
    puts $channel "  PIN $net_name\n    DIRECTION INOUT ;\n    USE [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}] ;"
    puts $channel "    PORT\n      LAYER M5 ;\n        RECT 0 0 $width_um $height_um ;\n    END\n  END $net_name\nEND ir_sink_${net_name}_$height"
  }
  puts $channel "END LIBRARY"
  close $channel
  read_lef -library $lef_file

  set sink_count 0
  foreach way $ways {
    set origin_x [[$way getBBox] xMin]
    set origin_y [[$way getBBox] yMin]
    set orient [$way getOrient]
    if {$orient ni {R0 MX}} { puts "ir_study: error: [$way getName] has orientation $orient"; exit 1 }
    [$way findITerm $net_name] disconnect
    foreach tile $tiles {
      lassign $tile x0 y0 x1 y1 weight
      set master [[ord::get_db] findMaster "ir_sink_${net_name}_[expr {$y1 - $y0}]"]
      if {$orient eq "R0"} {
        set x [expr {$origin_x + $x0}]
        set y [expr {$origin_y + $y0}]
      } else {
        set x [expr {$origin_x + $x0}]
        set y [expr {$origin_y + [$bank getHeight] - $y1}]
      }
      set sink [odb::dbInst_create $block $master "ir_sink_[$way getName]_$sink_count"]
      $sink setLocation $x $y
      $sink setPlacementStatus FIRM
      [$sink findITerm $net_name] connect $net
      psm::set_inst_power $sink [sta::cmd_scene] [expr {$way_mw / 1000.0 * $weight / $total_weight}]
      incr sink_count
    }
  }
  puts "ir_study: [llength $straps] straps of $net_name a way in $segments segments, $sink_count sinks"
}

# Feed the net at its bump pads only. The M9 straps are the net's pins, so
# turn them into plain wires first.
set wire [odb::dbSWire_create $net ROUTED]
set m9_straps {}
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      if {[[$box getTechLayer] getName] eq "M9"} { lappend m9_straps [list [$box xMin] [$box xMax]] }
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
set source_pin [odb::dbBPin_create $port]
set m9 [$tech findLayer M9]
set channel [open $::env(IR_SITES) r]
set pad_count 0
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} {
    set pad_size [lindex $line [expr {[lsearch $line pads] + 2}]]
    continue
  }
  lassign $line site_net layer x y
  if {$site_net ne $net_name} continue
  set x [expr {round($x * $dbu)}]
  set strap {}
  foreach candidate $m9_straps {
    if {[lindex $candidate 0] <= $x && $x <= [lindex $candidate 1]} { set strap $candidate }
  }
  if {$strap eq ""} { puts "ir_study: error: no M9 strap of $net_name under the bump at $line"; exit 1 }
  # Cover the pad with 2 um pieces, since the solver feeds each piece at its centre
  set pieces [expr {int(round($pad_size / 2.0))}]
  for {set i 0} {$i < $pieces} {incr i} {
    set low [expr {round(($y - $pad_size / 2.0 + 2.0 * $i) * $dbu)}]
    odb::dbBox_create $source_pin $m9 [lindex $strap 0] $low [lindex $strap 1] [expr {$low + 2 * $dbu}]
  }
  incr pad_count
}
close $channel
$source_pin setPlacementStatus FIRM
puts "ir_study: $pad_count bump sites under pads of $pad_size um on $net_name"

# Add voltage probes, zero-power cells whose one pin is a small square on
# a layer of the grid
if {[info exists ::env(IR_PROBES)]} {
  set lef_file $out_dir/ir_probes_$net_name.lef
  set channel [open $lef_file w]
  puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  foreach name {M5 M8 M9} {
    puts $channel "MACRO ir_probe_${net_name}_$name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.04 BY 0.04 ;"
    puts $channel "  PIN $net_name\n    DIRECTION INOUT ;\n    USE [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}] ;"
    puts $channel "    PORT\n      LAYER $name ;\n        RECT 0 0 0.04 0.04 ;\n    END\n  END $net_name\nEND ir_probe_${net_name}_$name"
  }
  puts $channel "END LIBRARY"
  close $channel
  read_lef -library $lef_file
  set channel [open $::env(IR_PROBES) r]
  set probe_count 0
  while {[gets $channel line] >= 0} {
    lassign $line layer_name x y
    set probe [odb::dbInst_create $block [[ord::get_db] findMaster ir_probe_${net_name}_$layer_name] "ir_probe_${layer_name}_$probe_count"]
    $probe setLocation [expr {round($x * $dbu) - 20}] [expr {round($y * $dbu) - 20}]
    $probe setPlacementStatus FIRM
    [$probe findITerm $net_name] connect $net
    psm::set_inst_power $probe [sta::cmd_scene] 0.0
    incr probe_count
  }
  close $channel
  puts "ir_study: $probe_count probes"
}

analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv
puts "ir_study: done"
