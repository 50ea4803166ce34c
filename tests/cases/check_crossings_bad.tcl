# Deliberately bad crossing constraints and path

# Cut the paths from clk_core into clk_div4
set_false_path -from [get_clocks clk_core] -to [get_clocks clk_div4]

# Make one clk_div4 register that feeds clk_core forty times slower
set slowed ""
foreach pin [all_registers -clock_pins] {
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "clk_div4"} {
    continue
  }
  set register [get_cells -of_objects $pin]
  foreach end [get_fanout -from [get_pins -of_objects $register -filter "direction == output"] -endpoints_only -flat] {
    set end_clock [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "lib_pin_name == CLK"]
    if {$end_clock ne "" && [lmap clock [get_property $end_clock clocks] {get_name $clock}] eq "clk_core"} {
      set slowed [get_full_name $register]
      break
    }
  }
  if {$slowed ne ""} {
    set_timing_derate -late -cell_delay 40.0 $register
    break
  }
}
if {$slowed eq ""} {
  error "no clk_div4 register feeding clk_core found"
}
puts "fault: $slowed forty times slower"
