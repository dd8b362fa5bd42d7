# Scan exception proof, one level

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(SCAN_LEVEL)
sta::set_thread_count 1

# Read the typical Liberty of the netlists' flavours, since only the cells'
# functions and arcs count here
foreach flavour $::env(SCAN_FLAVOURS) {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [dict get {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} $group]
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_$date.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x34} {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# Note a fault, printing the first few of each check
proc fault {check text} {
  global faults
  incr faults($check)
  if {$faults($check) <= 20} {
    puts "SCAN fault $check: $text"
  }
}

# Give an object's full name
proc name {object} {
  return [get_full_name $object]
}

# Mark the registers, as all_registers finds them
proc mark_registers {} {
  global register
  foreach cell [all_registers -cells] {
    set register([name $cell]) 1
  }
}

# List a cell's output pins
proc output_pins {cell} {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

# Check that a pin is the scan input of a register whose scan enable is at 0
proc check_held_scan_input {check pin from} {
  global register
  set cell [get_cells -of_objects $pin]
  set cell_name [name $cell]
  set pin_name [get_property $pin lib_pin_name]
  if {![info exists register($cell_name)]} {
    fault $check "$from reaches [name $pin], which is not a register pin"
    return 0
  }
  if {$pin_name ne "SI"} {
    fault $check "$from reaches [name $pin], the $pin_name pin of a register"
    return 0
  }
  set enable [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]
  if {[llength $enable] != 1} {
    fault $check "$from reaches [name $pin], whose register has no scan enable"
    return 0
  }
  set value [sta::pin_sim_logic_value $enable]
  if {$value ne "0"} {
    fault $check "$from reaches [name $pin], whose scan enable is at $value and not 0"
    return 0
  }
  return 1
}

# Read the bank alone, held in func mode
if {$level eq "bank"} {
  read_verilog $::env(BANK_NETLIST)
  link_design llc_bank
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  mark_registers
  set faults(bank) 0

  # Follow each scan input to its endpoints. A trace stops at a pin that
  # the case analysis holds, and a gate input where it stops counts as a
  # fault, which errs on the safe side.
  set ports [get_ports -quiet {scan_in[*]}]
  set endpoint_count 0
  set held_count 0
  foreach port $ports {
    set endpoints [get_fanout -from $port -endpoints_only -flat]
    if {[llength $endpoints] == 0} {
      fault bank "[name $port] reaches no endpoint"
    }
    foreach endpoint $endpoints {
      incr endpoint_count
      if {[get_property $endpoint is_port]} {
        fault bank "[name $port] reaches the output port [name $endpoint]"
      } elseif {[check_held_scan_input bank $endpoint [name $port]]} {
        incr held_count
      }
    }
  }
  puts "SCAN bank ports [llength $ports] endpoints $endpoint_count held $held_count faults $faults(bank)"
  exit
}

# Read the top with the bank's netlist in every way, held in func mode
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design llc_cluster
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
mark_registers
foreach cell [get_cells *] {
  set top_cell([name $cell]) 1
}

# Follow each way's scan output to the stage registers at the ports
set faults(way_outputs) 0
set way_outputs [get_pins -quiet {u_way*/scan_out[*]}]
set endpoint_count 0
set output_stages {}
foreach pin $way_outputs {
  set endpoints [get_fanout -from $pin -endpoints_only -flat]
  if {[llength $endpoints] == 0} {
    fault way_outputs "[name $pin] reaches no endpoint"
  }
  foreach endpoint $endpoints {
    incr endpoint_count
    if {[get_property $endpoint is_port]} {
      fault way_outputs "[name $pin] reaches the port [name $endpoint] without a stage register"
      continue
    }
    set cell [get_cells -of_objects $endpoint]
    set cell_name [name $cell]
    set pin_name [get_property $endpoint lib_pin_name]
    if {![info exists top_cell($cell_name)] || ![info exists register($cell_name)]} {
      fault way_outputs "[name $pin] reaches [name $endpoint], which is not a register pin of the top"
    } elseif {$pin_name ne "D" && $pin_name ne "SI"} {
      fault way_outputs "[name $pin] reaches [name $endpoint], the $pin_name pin of a register"
    } else {
      dict set output_stages $cell_name $cell
    }
  }
}
puts "SCAN way_outputs pins [llength $way_outputs] endpoints $endpoint_count registers [dict size $output_stages] faults $faults(way_outputs)"

# Follow each output stage register to the scan_out ports
set faults(output_stages) 0
set endpoint_count 0
dict for {cell_name cell} $output_stages {
  set endpoints [get_fanout -from [output_pins $cell] -endpoints_only -flat]
  if {[llength $endpoints] == 0} {
    fault output_stages "$cell_name reaches no endpoint"
  }
  foreach endpoint $endpoints {
    incr endpoint_count
    if {![get_property $endpoint is_port] || [get_property $endpoint direction] ne "output"
        || ![string match {scan_out\[*\]} [name $endpoint]]} {
      fault output_stages "$cell_name reaches [name $endpoint], which is not a scan_out port"
    }
  }
}
puts "SCAN output_stages registers [dict size $output_stages] endpoints $endpoint_count faults $faults(output_stages)"

# Find the registers that drive each way's scan input
set faults(input_stages) 0
set way_inputs [get_pins -quiet {u_way*/scan_in[*]}]
set input_stages {}
foreach pin $way_inputs {
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if {[llength $starts] == 0} {
    fault input_stages "[name $pin] is driven from no startpoint"
  }
  foreach start $starts {
    if {[get_property $start is_port]} {
      fault input_stages "[name $pin] is driven from the port [name $start] without a stage register"
      continue
    }
    set cell [get_cells -of_objects $start]
    set cell_name [name $cell]
    if {![info exists top_cell($cell_name)] || ![info exists register($cell_name)]} {
      fault input_stages "[name $pin] is driven from [name $start], which is not a register of the top"
    } else {
      dict set input_stages $cell_name $cell
    }
  }
}

# Follow each input stage register into the ways. Its top-level cone must
# end at no top endpoint and enter the ways at their scan inputs only, and
# every endpoint inside a way must be a scan input held by scan_en.
set reached_way_pins {}
set endpoint_count 0
set held_count 0
dict for {cell_name cell} $input_stages {
  set outputs [output_pins $cell]
  foreach endpoint [get_fanout -from $outputs -endpoints_only] {
    fault input_stages "$cell_name reaches [name $endpoint] in the top"
  }
  set way_pin_count 0
  foreach pin [concat $outputs [get_fanout -from $outputs]] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {![get_property $load is_hierarchical]} {
        continue
      }
      incr way_pin_count
      if {[string match {u_way*/scan_in\[*\]} [name $load]]} {
        dict set reached_way_pins [name $load] 1
      } else {
        fault input_stages "$cell_name enters a way at [name $load]"
      }
    }
  }
  if {$way_pin_count == 0} {
    fault input_stages "$cell_name reaches no way"
  }
  set endpoints [get_fanout -from $outputs -endpoints_only -flat]
  if {[llength $endpoints] == 0} {
    fault input_stages "$cell_name reaches no endpoint"
  }
  foreach endpoint $endpoints {
    incr endpoint_count
    if {[get_property $endpoint is_port] || [info exists top_cell([name [get_cells -of_objects $endpoint]])]} {
      continue
    }
    if {[check_held_scan_input input_stages $endpoint $cell_name]} {
      incr held_count
    }
  }
}
puts "SCAN input_stages pins [llength $way_inputs] registers [dict size $input_stages] way_pins [dict size $reached_way_pins] endpoints $endpoint_count held $held_count faults $faults(input_stages)"
