# Setup repair that takes back its own buffer chains
#
# repair_timing can string dozens of rebuffer cells in series on one path, each driving only the
# next, and then stop with the path worse than before: at the partition's clock tree stage a chain
# of 36 sg13g2_buf_1 added 3.8 ns to u_holes.fresh -> u_holes.load_last and left -0.761 ns
# (runs/part_route_fence.rst). After each setup repair, every rebuffer cell that drives only
# another rebuffer cell, or is driven by one that drives only it, is removed, and the repair runs
# again, at most three times.

# Rebuffer cells in chains of two or more
proc rebuffer_chain_cells { } {
  set block [ord::get_db_block]
  set chained [dict create]
  foreach inst [$block getInsts] {
    if { ![string match rebuffer* [$inst getName]] } {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set output [$iterm getNet]
      }
    }
    if { $output eq "" || $output eq "NULL" || [llength [$output getBTerms]] > 0 } {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [$iterm getInst]
      }
    }
    if { [llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]] } {
      dict set chained [$inst getName] 1
      dict set chained [[lindex $loads 0] getName] 1
    }
  }
  return [dict keys $chained]
}

# With -skip_buffer_removal (the routed ECO, whose rerouting follows only new and changed cells)
# the chains are counted but stay
proc repair_setup { args } {
  if { "-skip_buffer_removal" in $args } {
    repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN) {*}$args
    puts "repair: [llength [rebuffer_chain_cells]] chained rebuffer cells after setup repair, kept"
    return
  }
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN) {*}$args
    set names [rebuffer_chain_cells]
    if { [llength $names] == 0 } {
      return
    }
    puts "repair: [llength $names] chained rebuffer cells removed after setup repair pass $pass"
    remove_buffers {*}$names
  }
  repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN) {*}$args
  set names [rebuffer_chain_cells]
  puts "repair: [llength $names] chained rebuffer cells left after the last setup repair"
}
