# Cluster power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5 in the columns, spine and channels, as
# in a bank. The M9 straps are the cluster's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}] -offset [expr {$m5_strap_pitch / 4}]

# Add the M8 straps of each row of via stacks, VDD and VSS in turn. Pdngen's
# offset places a strap's centre, not its edge, so the rows built with the
# edge stood 0.8 um below the bands that the pins keep clear.
foreach centre $power_row_centres {
  add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
    -pitch [expr {2 * ($m8_strap_width + $m8_strap_spacing)}] -number_of_straps $m8_pairs \
    -offset [expr {$centre - $core_y0 - $m8_row_height / 2 + $m8_strap_width / 2}]
}

# Add the M9 straps in a group of each net under every column of bumps, the
# nets half a pitch apart. Each group is one stripe command, because pdngen
# drops a strap of one command that stands within a few microns of
# another's.
set m9_step [expr {$m9_strap_width + $m9_strap_spacing}]
set m9_group_width [expr {($m9_group_straps - 1) * $m9_step}]
foreach net {VSS VDD} first [list $m9_group_offset [expr {$m9_group_offset + $bump_pitch / 2}]] {
  for {set centre $first} {$centre + ($m9_group_width + $m9_strap_width) / 2 <= $core_x1 - $core_x0} {set centre [expr {$centre + $bump_pitch}]} {
    add_pdn_stripe -grid core -layer M9 -nets $net -width $m9_strap_width -spacing $m9_strap_spacing \
      -pitch $m9_step -number_of_straps $m9_group_straps -offset [expr {$centre - $m9_group_width / 2}]
  }
}

# Join the layers. Stacks above M6 need a cut pitch, because pdngen's
# default via arrays there break the cut spacing rules. Stacks from M5 to M8
# take at most six rows of cuts, so that their M6 pads stay within M6's
# maximum width of 640 nm across the layer. Across the whole 1.6 um M8
# strap they were 1.5 um tall and broke M6.W.2.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_cut_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join every bank M5 strap, which is a bank supply pin, to the M8 rows
define_pdn_grid -name ways -voltage_domains CORE -macro -cells $bank_master \
  -halo [list $bank_grid_halo $bank_grid_halo $bank_grid_halo $bank_grid_halo]
add_pdn_connect -grid ways -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_cut_rows

pdngen

# Check that every stack's M6 pad stands inside the band that the pins keep
# clear, less its clearance
set pad_count 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [set via [$wire getBlockVia]] eq "NULL"} continue
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        set y [lindex [$wire getViaXY] 1]
        set low [expr {double($y + [$box yMin]) / $dbu}]
        set high [expr {double($y + [$box yMax]) / $dbu}]
        set inside 0
        foreach band $power_rows {
          if {$low >= [lindex $band 0] + $stack_clearance - 0.001 && $high <= [lindex $band 1] - $stack_clearance + 0.001} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          error [format "%s stack M6 pad at y %.3f to %.3f um lies outside the pins' keep-out bands" $net $low $high]
        }
        incr pad_count
      }
    }
  }
}
puts "Power grid: $pad_count stack M6 pads inside [llength $power_rows] keep-out bands"

# Write the bump sites. A pad lands on every M9 strap of its group, and each
# strap under it is listed, so that the sign-off feeds the whole group.
set channel [open $report_dir/bump_sites.txt w]
puts $channel "# net layer x y (um), pads of $bump_pad_size um at a pitch of $bump_pitch um for each net, one line for each M9 strap under a pad"
foreach net {VDD VSS} {
  set strap_x {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend strap_x [expr {double([$wire xMin] + [$wire xMax]) / 2 / $dbu}]
    }
  }
  set strap_x [lsort -real -unique $strap_x]
  set group_sizes {}
  set previous {}
  foreach x $strap_x {
    if {$previous eq "" || $x - $previous > $m9_step + 0.01} {
      lappend group_sizes 0
    }
    lset group_sizes end [expr {[lindex $group_sizes end] + 1}]
    set previous $x
  }
  if {[lsort -unique $group_sizes] ne $m9_group_straps} {
    error "$net M9 groups hold $group_sizes straps, not $m9_group_straps each"
  }
  for {set y [dict get $bump_first_y $net]} {$y + $bump_pad_size / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
    foreach x $strap_x {
      puts $channel [format "%s M9 %.3f %.3f" $net $x $y]
    }
  }
}
close $channel
