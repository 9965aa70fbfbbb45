# Test clock and the five scan phases, read by the shift and capture modes

# Test clock
create_clock -name tck -period 10.0 [get_ports tck]

# Scan phases
# The ring counter holds one bit high for one tck period in five, so phase K rises on rising edge K
# of tck and falls on the next. Each phase is defined on the clock buffer after its ring flop, which
# is the one wrapper buffer in the fan-in of the phase's forwarded port.
foreach phase {0 1 2 3 4} {
  set port [get_ports [format {scan_clk_out[%d]} $phase]]
  set buffer {}
  foreach cell [get_fanin -to $port -flat -only_cells] {
    if {[get_property $cell ref_name] eq "sg13g2_buf_4" && [string match *.u_cell [get_full_name $cell]]} {
      lappend buffer [get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  if {[llength $buffer] != 1} {
    error "scan_clk_out\[$phase\] has [llength $buffer] clock wrapper buffers in its fan-in"
  }
  set rise [expr {1 + 2 * $phase}]
  create_generated_clock -name scan_clk$phase -source [get_ports tck] -master_clock tck \
    -edges [list $rise [expr {$rise + 2}] [expr {$rise + 10}]] $buffer

  # Forwarded phase
  create_generated_clock -name scan_clk_out$phase -source $buffer -master_clock scan_clk$phase \
    -divide_by 1 $port
}
