# Bank macros for the IR drop analysis, as master and lower-left corner in um

read_db $::env(IR_BANK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(IR_MACROS) w]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $channel "[[$inst getMaster] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
  incr count
}
close $channel
puts "ir_spread: $count macros of the bank"
