# Deliberately bad clock tree

# Make one leaf buffer of clk_div4 five times slower, as a weak or misplaced buffer would be
set slowed ""
foreach pin [all_registers -clock_pins] {
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "clk_div4"} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set buffer [get_cells -of_objects $driver]
  if {![string match BUF* [get_property $buffer ref_name]]} {
    continue
  }
  set_timing_derate -late -cell_delay 5.0 $buffer
  set slowed [get_full_name $buffer]
  break
}
if {$slowed eq ""} {
  error "no clk_div4 leaf buffer found"
}
puts "fault: leaf buffer $slowed five times slower"
