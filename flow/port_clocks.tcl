# Port registers of the top's core clock near the clock's mean arrival, on the routed database
#
# Sign-off holds each register on a port path within 0.5 ns of the mean clock arrival at all the
# clock's registers (its 'mean', the one that the port budgets count from; 'signoff help timing').
# The tree stage's balancing (flow/macro_clocks.tcl) aims at the mean of the port registers
# themselves, at the placement estimate: top_final_3 then had its port registers at 5.5 to 5.8 ns
# against a mean of 4.953 ns at the slow corner (0.675 ns, 188 of 324 over). This session reads the
# routed database after the antenna stage with the functional constraints and the extracted
# parasitics at the slow corner, ahead of the scan-test hold sessions, aims the leaves that serve port registers at
# [mean_clock_arrival clk] less PORT_CLOCK_LEAD, moves them as the tree stage does, removes the
# tree buffers left without a load, and routes the nets it changed.
source $::env(FLOW_DIR)/common.tcl
if { [llength $corners] != 1 } {
  error "port clocks: one corner a session, not $corners"
}
read_db $build/antenna.odb
set block [ord::get_db_block]
set_corner_rc
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build/antenna_$corners.spef

proc center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc port_registers { block } {
  set test_ports {test_mode rst_n hresetn trst_n}
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan_* [$bterm getName]]
         || [$bterm getName] in $test_ports } {
      continue
    }
    set forward [expr { [$bterm getIoType] eq "INPUT" }]
    set seen [dict create]
    set front [list $net]
    while { [llength $front] } {
      set next {}
      foreach net $front {
        if { [dict exists $seen [$net getName]] } {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if { $forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
            continue
          }
          set inst [$iterm getInst]
          if { [[$inst getMaster] isBlock] } {
            continue
          }
          if { [$inst findITerm CLK] ne "NULL" } {
            if { [[$iterm getMTerm] getName] ne "CLK" } {
              dict set registers [$inst getName] $inst
            }
            continue
          }
          foreach other [$inst getITerms] {
            if { ($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL" } {
              lappend next [$other getNet]
            }
          }
        }
      }
      set front $next
    }
  }
  return $registers
}

proc pin_arrival { inst pin } {
  return [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/$pin] arrival_max_rise]
}

proc net_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

proc driver_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      return $iterm
    }
  }
  return ""
}

# Nets of a clock tree below its root net, through its buffers
proc tree_nets { root } {
  set found [dict create]
  set nets [list $root]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $found [$net getName]] } {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        set out [driver_output $inst]
        if { $out ne "" && [$out getNet] ne "NULL" } {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

# Clock pins below a tree's nets that are not its own buffers
proc tree_sinks { tree } {
  set sinks 0
  dict for {name net} $tree {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
        incr sinks
      }
    }
  }
  return $sinks
}

proc balance_port_clocks { block root_name target passes } {
  set registers [port_registers $block]
  set band $::env(PORT_CLOCK_BAND)
  set reach [dbu $::env(PORT_CLOCK_REACH)]
  # Delay of a wire from a tree buffer to the buffer it drives, per um, from the repeated
  # wires of the top's tree (about 0.3 ns a mm)
  set wire_delay_per_dbu [expr { 0.3 / [dbu 1000.0] }]
  set root [$block findNet $root_name]
  if { $root eq "NULL" } {
    error "no net $root_name"
  }
  set sinks [tree_sinks [tree_nets $root]]
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    # Only the register tree's own nets are candidates, so that no register changes clock
    set tree [tree_nets $root]
    set arrivals {}
    set by_leaf [dict create]
    dict for {name inst} $registers {
      set net [[$inst findITerm CLK] getNet]
      if { $net eq "NULL" || ![dict exists $tree [$net getName]] } {
        continue
      }
      set arrival [pin_arrival $inst CLK]
      lappend arrivals $arrival
      dict lappend by_leaf [[$net getFirstDriverInst] getName] $arrival
    }
    if { [llength $arrivals] == 0 } {
      error "no port register on the register tree"
    }
    set mean $target
    set spread [expr { max([tcl::mathfunc::max {*}$arrivals] - $mean, $mean - [tcl::mathfunc::min {*}$arrivals]) }]
    puts [format "port clocks: pass %d, %d port registers, target %.3f ns, furthest %.3f ns from it" \
      $pass [llength $arrivals] $mean $spread]
    if { $spread <= $band } {
      break
    }
    # Nets of the clock tree with their driver's arrival and the places of their pins
    set nets {}
    dict for {name net} $tree {
      set driver [$net getFirstDriverInst]
      if { $driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
        continue
      }
      set places {}
      foreach iterm [$net getITerms] {
        lappend places [center [[$iterm getInst] getBBox]]
      }
      lappend nets [list $net [pin_arrival $driver [[[driver_output $driver] getMTerm] getName]] $places]
    }
    set moved 0
    set done {}
    # Leaves furthest from the mean first
    set order {}
    dict for {leaf_name leaf_arrivals} $by_leaf {
      lappend order [list $leaf_name [expr { [::tcl::mathop::+ {*}$leaf_arrivals] / double([llength $leaf_arrivals]) - $mean }]]
    }
    foreach entry [lsort -real -decreasing -index 1 [lmap e $order { list [lindex $e 0] [expr { abs([lindex $e 1]) }] [lindex $e 1] }]] {
      lassign $entry leaf_name off late
      if { $off <= $band } {
        continue
      }
      set leaf [$block findInst $leaf_name]
      set leaf_arrival [pin_arrival $leaf [[[driver_output $leaf] getMTerm] getName]]
      # The leaf and the buffers above it that drive it alone
      set chain [list $leaf]
      set node $leaf
      while { 1 } {
        set input [input_iterm $node]
        if { $input eq "" } {
          break
        }
        set parent [[$input getNet] getFirstDriverInst]
        if { $parent eq "NULL" || ![string match sg13g2_buf_* [[$parent getMaster] getName]]
             || [input_iterm $parent] eq "" || ![dict exists $tree [[[input_iterm $parent] getNet] getName]]
             || [net_loads [$input getNet]] > 1 || [lsearch -exact $done [$parent getName]] >= 0 } {
          break
        }
        lappend chain $parent
        set node $parent
      }
      # Setup slack of the leaf's registers on each side: moving the leaf earlier takes from the
      # paths that they capture, later from those that they launch. top_final_4 moved a leaf
      # that also clocked egress buffer 1's read capture 2 ns ahead of that SRAM's clock, and
      # its setup fell to -0.935 ns.
      set capture_slack 1e9
      set launch_slack 1e9
      foreach iterm [[[driver_output $leaf] getNet] getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        foreach other [[$iterm getInst] getITerms] {
          if { $other eq $iterm || [$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL" } {
            continue
          }
          set pin [get_pins -quiet [get_full_name [get_cells [[$other getInst] getName]]]/[[$other getMTerm] getName]]
          if { $pin eq "" } {
            continue
          }
          set slack [get_property $pin slack_max]
          if { $slack eq "" || $slack eq "INF" } {
            continue
          }
          if { [$other isInputSignal] } {
            set capture_slack [expr { min($capture_slack, $slack) }]
          } elseif { [$other isOutputSignal] } {
            set launch_slack [expr { min($launch_slack, $slack) }]
          }
        }
      }
      set best ""
      foreach node $chain {
        set input [input_iterm $node]
        if { $input eq "" || [lsearch -exact $done [$node getName]] >= 0 } {
          continue
        }
        set node_in [pin_arrival $node [[$input getMTerm] getName]]
        lassign [center [$node getBBox]] nx ny
        foreach candidate $nets {
          lassign $candidate net arrival places
          if { $net eq [$input getNet] || [net_loads $net] >= 8 || [lsearch -exact $chain [$net getFirstDriverInst]] >= 0 } {
            continue
          }
          set distance ""
          foreach place $places {
            set d [expr { abs([lindex $place 0] - $nx) + abs([lindex $place 1] - $ny) }]
            if { $distance eq "" || $d < $distance } {
              set distance $d
            }
          }
          if { $distance > $reach } {
            continue
          }
          set predicted [expr { $leaf_arrival - $node_in + $arrival + $wire_delay_per_dbu * $distance }]
          set shift [expr { $predicted - $leaf_arrival }]
          if { ($shift < 0 && $capture_slack + $shift < $::env(SETUP_MARGIN))
               || ($shift > 0 && $launch_slack - $shift < $::env(SETUP_MARGIN)) } {
            continue
          }
          set miss [expr { abs($predicted - $mean) }]
          if { $miss < $off - 0.1 && ($best eq "" || $miss < $best_miss) } {
            set best [list $node $input $net]
            set best_miss $miss
            set best_predicted $predicted
          }
        }
      }
      if { $best eq "" } {
        puts [format "port clocks: %s stays, %.3f ns off (setup slack %.3f captured, %.3f launched)" \
          $leaf_name $late $capture_slack $launch_slack]
        continue
      }
      lassign $best node input net
      lappend ::port_clock_nets [$input getNet] $net
      $input disconnect
      $input connect $net
      lappend done {*}[lmap n $chain { $n getName }]
      estimate_parasitics -placement
      puts [format "port clocks: %s from %.3f to %.3f ns (%.3f predicted), %s now on %s" $leaf_name $leaf_arrival \
        [pin_arrival $leaf [[[driver_output $leaf] getMTerm] getName]] $best_predicted [$node getName] [$net getName]]
      incr moved
    }
    puts "port clocks: pass $pass, $moved leaves moved"
    if { $moved == 0 } {
      break
    }
  }
  if { [tree_sinks [tree_nets $root]] != $sinks } {
    error "the register tree had $sinks sinks and has [tree_sinks [tree_nets $root]] after the moves"
  }
}

set mean [mean_clock_arrival clk]
set target [expr { $mean - $::env(PORT_CLOCK_LEAD) }]
puts [format "port clocks: mean arrival of clk %.3f ns, target %.3f ns" $mean $target]
remove_fillers
global_route -start_incremental
set ::port_clock_nets {}
set tree [tree_nets [$block findNet core_clk_regs]]
# One pass: a moved leaf's new wire is not in the parasitics, so its arrival after a move reads
# early and a second pass would move it back; the pass counts that wire at 0.3 ns a mm instead
balance_port_clocks $block core_clk_regs $target 1

# Tree buffers that drive nothing now
set removed 0
set changed 1
while { $changed } {
  set changed 0
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      continue
    }
    set out [driver_output $inst]
    if { $out eq "" || [$out getNet] eq "NULL" } {
      continue
    }
    set net [$out getNet]
    if { [net_loads $net] == 0 && [llength [$net getBTerms]] == 0 && [dict exists $tree [$net getName]] } {
      set input [input_iterm $inst]
      if { $input ne "" } {
        lappend ::port_clock_nets [$input getNet]
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    }
  }
}
set touched [dict create]
foreach net $::port_clock_nets {
  if { ![catch { $net getName } name] } {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
global_connect
detailed_route -output_drc $build/reports/port_clocks_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
set report [open $build/reports/port_clocks_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
# The markers and antenna misses that this route leaves, for the ECO's first round
file copy -force $build/reports/port_clocks_drc.rpt $build/reports/port_clocks_left_drc.rpt
check_antennas -report_file $build/reports/port_clocks_left_antenna.rpt
filler_placement $::env(FILL_CELLS)
global_connect
puts "port clocks: $removed tree buffers without load removed, [dict size $touched] nets routed, $markers markers"
write_db $build/port_clocks.odb
