# Deliberately slow tree behind a partition's clock gate in the flat timing

# Make the clk_div2 tree of u_chan2 three times as slow. In shift mode its
# registers are clocked through the gate, which the check must time.
set buffers [get_cells -quiet u_chan2/clkbuf_*clk_div2*]
if {[llength $buffers] == 0} {
  error "no clk_div2 clock buffer found in u_chan2"
}
set_timing_derate -late -cell_delay 3.0 $buffers
puts "fault: [llength $buffers] clk_div2 clock buffers of u_chan2 three times as slow"
