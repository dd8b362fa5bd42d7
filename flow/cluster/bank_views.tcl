# Bank views for the cluster: abstract LEF, or the Liberty of one corner

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set views_dir $::env(BANK_VIEWS)
set view $::env(BANK_VIEW)
file mkdir $views_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $::env(BANK_DB)

# Write the abstract from the block's own pins and obstructions. Widen the
# obstruction of each layer from M1 to M4 to the whole block: the bloated
# one stops half a micron short of the block's outer edges, and the
# cluster's global router runs link spans on M2 along that strip.
#
# Obstruct M5 only in a band along the pin edge at the block's south side,
# deep enough for the 0.288 um pins. The global router halves M6 over every
# gcell where a macro obstructs M5, because M6's via to M7 is wider than 0.8
# of an M6 track, and that left the link 4 of 9 M6 tracks over the ways. The
# cluster's floorplan blocks M5 over the rest of each way with an
# obstruction of its own, which the router does not count in that rule.
if {$view eq "lef"} {
  set lef $views_dir/llc_bank.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set box [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin_band 1.0
  set full [format "RECT 0 0 %.3f %.3f ;" [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
  set band [format "RECT 0 0 %.3f %.3f ;" [expr {double([$box dx]) / $dbu}] $pin_band]
  set channel [open $lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set section ""
  set layer ""
  set widened 0
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
      set section ""
    } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line match layer]} {
    } elseif {$section eq "obs" && $layer in {M1 M2 M3 M4} && [regexp {^(\s*)RECT\s} $line match indent]} {
      set line $indent$full
      incr widened
    } elseif {$section eq "obs" && $layer eq "M5" && [regexp {^(\s*)RECT\s} $line match indent]} {
      set line $indent$band
    }
    lappend kept $line
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  puts "Wrote $lef, $widened obstructions widened to $full, M5 obstructed to $pin_band um from the pin edge"
  exit
}

# Read one corner's Liberty only. With several corners loaded, every view
# gets the slow corner's clock-to-output, which hides hold at the top.
set corner_tag [dict get {slow SS typical TT fast FF} $view]
source $platform_dir/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [dict get {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} $group]
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner_tag}_nldm_$date.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner_tag}_nldm_220123.lib
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x34} {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# Read the bank's constraints without their port driver. The model would
# otherwise count the clock port's driving cell into every arc, and the
# cluster drives these pins from its own cells.
set channel [open sdc/bank.sdc]
set sdc_text [read $channel]
close $channel
set views_sdc $views_dir/llc_bank_views.sdc
set channel [open $views_sdc w]
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $channel $line
  }
}
close $channel
# Propagate the clock of a routed bank, whose parasitics are read below
set ::clock_tree_built [expr {[info exists ::env(BANK_SPEF)] && $::env(BANK_SPEF) ne ""}]
source $views_sdc

# Estimate wires from placement, or read the routed block's parasitics
source $platform_dir/setRC.tcl
if {[info exists ::env(BANK_SPEF)] && $::env(BANK_SPEF) ne ""} {
  read_spef $::env(BANK_SPEF)_$view.spef
} else {
  estimate_parasitics -placement
}

set model $views_dir/llc_bank_$view.lib
write_timing_model -library_name llc_bank_$view -cell_name llc_bank $model

# Drop the clock tree delay from the view of a bank that has no clock tree
# yet (no buffers that the tree builder names clkbuf). It would stand for the
# unbuffered clock nets (about 4 ns), which timing at the cluster takes off
# every check at the bank's pins even with ideal clocks.
set clock_buffers [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] clkbuf*]]
if {$clock_buffers == 0} {
  set channel [open $model]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set group {}
  foreach line $lines {
    if {$group eq "" && [regexp {^(\s*)timing\(\) \{$} $line match indent]} {
      set group [list $line]
      continue
    }
    if {$group ne ""} {
      lappend group $line
      if {$line eq "$indent\}"} {
        if {![string match "*_clock_tree_path;*" [join $group "\n"]]} {
          lappend kept {*}$group
        }
        set group {}
      }
      continue
    }
    lappend kept $line
  }
  set channel [open $model w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  puts "Dropped the clock tree delay of a bank without a clock tree"
}
# Give the scan ports of a bank without scan chains the timing of the chains
# that its final views will have. Until scan is inserted the bank ties
# scan_out low and leaves scan_in and scan_en unread, so the view has no arcs
# on them and the cluster's scan_out ports are unconstrained endpoints. Each
# scan_out takes the clock-to-output arcs of a registered status output and
# each scan input the setup and hold checks of the way_en input, which ends
# on a flip-flop one buffer from the pin. A bank with chains keeps its view
# as written, where scan_en has no arcs because func holds it at 0.
set scan_output_model {sts_status[0]}
set scan_input_model way_en

# Return the pin groups of a Liberty text as a dict of name to lines
proc liberty_pins {lines} {
  set pins {}
  set name ""
  foreach line $lines {
    if {$name eq "" && [regexp {^(\s*)pin\("([^"]+)"\) \{$} $line match indent name]} {
      set group [list $line]
      continue
    }
    if {$name ne ""} {
      lappend group $line
      if {$line eq "$indent\}"} {
        dict set pins $name $group
        set name ""
      }
    }
  }
  return $pins
}

# Return the capacitance line and the timing groups of a pin group
proc pin_arcs {group} {
  set capacitance {}
  set arcs {}
  set depth 0
  foreach line [lrange $group 1 end-1] {
    if {$depth == 0 && [regexp {^\s*capacitance\s*:} $line]} {
      set capacitance [list $line]
    }
    if {$depth > 0 || [regexp {^\s*timing\(\) \{$} $line]} {
      lappend arcs $line
      incr depth [expr {[string match "*\{" $line] - [string match "*\}" $line]}]
    }
  }
  return [list $capacitance $arcs]
}

set channel [open $model]
set lines [split [read $channel] "\n"]
close $channel
set pins [liberty_pins $lines]
set scan_pins [lsearch -all -inline -regexp [dict keys $pins] {^scan_(in|out|en)(\[\d+\])?$}]
set untimed [lmap name $scan_pins {expr {[llength [lindex [pin_arcs [dict get $pins $name]] 1]] == 0 ? $name : [continue]}}]
if {[llength [lsearch -all $untimed scan_out*]] > 0} {
  lassign [pin_arcs [dict get $pins $scan_output_model]] output_capacitance output_arcs
  lassign [pin_arcs [dict get $pins $scan_input_model]] input_capacitance input_arcs
  if {[llength $output_arcs] == 0 || [llength $input_arcs] == 0} {
    error "the scan models $scan_output_model and $scan_input_model have no arcs"
  }
  set kept {}
  set name ""
  foreach line $lines {
    if {$name eq "" && [regexp {^(\s*)pin\("([^"]+)"\) \{$} $line match indent name]} {
      if {$name ni $untimed} {
        set name ""
      } else {
        set group [list $line]
        continue
      }
    }
    if {$name ne ""} {
      lappend group $line
      if {$line eq "$indent\}"} {
        if {[string match scan_out* $name]} {
          lappend kept {*}[lrange $group 0 end-1] {*}$output_arcs $line
        } else {
          set body [lsearch -all -inline -not -regexp [lrange $group 1 end-1] {^\s*capacitance\s*:}]
          lappend kept [lindex $group 0] {*}$body {*}$input_capacitance {*}$input_arcs $line
        }
        set name ""
      }
      continue
    }
    lappend kept $line
  }
  set channel [open $model w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  puts "Modelled [llength $untimed] untimed scan pins on $scan_output_model and $scan_input_model"
}
puts "Wrote $model"
