# Deliberately bad partition clock tree in the flat timing

# Make every clock buffer of u_chan2 twice as slow, as a partition tree built
# against the wrong insertion target would be
set buffers [get_cells -quiet u_chan2/clkbuf_*]
if {[llength $buffers] == 0} {
  error "no clock buffer found in u_chan2"
}
set_timing_derate -late -cell_delay 2.0 $buffers
puts "fault: [llength $buffers] clock buffers of u_chan2 twice as slow"
