# Timing ECO: failing setup paths to SLVT, in place

# Read the SLVT cells. An SLVT cell has its LVT twin's footprint and pins, so
# a swap needs no placement or routing change.
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach corner {ss ff} {
  set tag [string toupper $corner]
  foreach file [list AO_SLVT_${tag}_nldm_211120.lib.gz INVBUF_SLVT_${tag}_nldm_220122.lib.gz \
      OA_SLVT_${tag}_nldm_211120.lib.gz SIMPLE_SLVT_${tag}_nldm_211120.lib.gz] {
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$file
  }
}

# Swap the LVT logic cells of the worst paths until setup meets its margin
set swaps {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set path_ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count $eco_paths \
    -endpoint_path_count 1 -slack_max $eco_setup_margin]
  if {[llength $path_ends] == 0} {
    break
  }
  set round_swaps 0
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      set name [get_full_name $inst]
      set cell [get_property $inst ref_name]
      if {![string match *_ASAP7_75t_L $cell] || [string match {DFF*} $cell] || [string match {ICG*} $cell]} {
        continue
      }
      set twin [string range $cell 0 end-1]SL
      if {[get_lib_cells -quiet */$twin] eq ""} {
        continue
      }
      replace_cell $inst $twin
      lappend swaps "$name $cell $twin"
      incr round_swaps
    }
  }
  puts "ECO round $round: [llength $path_ends] paths within $eco_setup_margin ps, $round_swaps cells to SLVT"
  if {$round_swaps == 0} {
    break
  }
}
# Slow the LVT cells of paths that miss hold to their RVT twins, where the
# block sets a hold margin. A swap is kept only while the cell's worst
# setup slack stays above the room (ps). The final stage's hold on the
# extracted wires of run bank-19 was -3.5 ps at SS, from scan_in[5] to its
# chain's head, where the placement estimate had read +42.7 ps.
if {[info exists eco_hold_margin]} {
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    set path_ends [find_timing_paths -path_delay min -sort_by_slack -group_path_count $eco_paths \
      -endpoint_path_count 1 -slack_max $eco_hold_margin]
    if {[llength $path_ends] == 0} {
      break
    }
    set round_swaps 0
    foreach path_end $path_ends {
      foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq "" || [get_property $pin direction] ne "output"} {
          continue
        }
        set name [get_full_name $inst]
        set cell [get_property $inst ref_name]
        if {![string match *_ASAP7_75t_L $cell] || [regexp {^(DFF|SDF|ICG)} $cell]} {
          continue
        }
        set twin [string range $cell 0 end-1]R
        if {[get_lib_cells -quiet */$twin] eq ""} {
          continue
        }
        replace_cell $inst $twin
        if {[get_property $pin slack_max] < $eco_hold_setup_room} {
          replace_cell $inst $cell
          continue
        }
        lappend swaps "$name $cell $twin"
        incr round_swaps
      }
    }
    puts "ECO hold round $round: [llength $path_ends] paths within $eco_hold_margin ps, $round_swaps cells to RVT"
    if {$round_swaps == 0} {
      break
    }
  }
  puts "ECO: worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

set channel [open $report_dir/eco_vt.txt w]
puts $channel "# Cells swapped to another threshold voltage by the timing ECO, instance, old and new master"
puts $channel [join $swaps "\n"]
close $channel
puts "ECO: [llength $swaps] cells swapped, worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
