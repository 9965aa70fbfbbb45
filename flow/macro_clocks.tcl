# SRAM clocks and port registers of the top on the register tree
#
# The tree builder puts the SRAMs on one macro tree with the partitions and delays that tree to
# the partitions' insertion delay: the egress buffer's clock came 1.6 ns after its capture flops',
# and its 6.9 ns read path missed setup by 0.606 ns (runs/top_clock_tree.rst). Each SRAM's clock
# pins go over to a net of the register tree with room for them under the fanout limit: of the
# tree's nets whose buffer stands within MACRO_CLOCK_REACH of the clock pin, the one whose arrival is nearest to the earliest
# arrival at the registers that capture the SRAM's read data, since the read path binds. Tree buffers left without a load
# are removed.
source $::env(FLOW_DIR)/common.tcl
read_db $build/cts.odb
set block [ord::get_db_block]
set_corner_rc
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set fanout_limit 8
set clock_pins {A_CLK A_BIST_CLK}

proc center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc clock_arrival { inst pin } {
  return [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/$pin] arrival_max_rise]
}

# Registers behind the SRAM's read data, through at most two buffers or inverters
proc read_capture_clocks { macro } {
  set arrivals {}
  foreach iterm [$macro getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set nets [list [$iterm getNet]]
    for { set depth 0 } { $depth < 3 && [llength $nets] } { incr depth } {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          if { ![$load isInputSignal] } {
            continue
          }
          set inst [$load getInst]
          set master [[$inst getMaster] getName]
          if { [$inst findITerm CLK] ne "NULL" && [[$load getMTerm] getName] eq "D" } {
            lappend arrivals [clock_arrival $inst CLK]
          } elseif { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] } {
            foreach out [$inst getITerms] {
              if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
                lappend next [$out getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return $arrivals
}

# Nets of the register tree, at every level
set leaves {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_*_core_clk_regs [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend leaves [list $inst [$iterm getNet]]
      }
    }
  }
}
if { [llength $leaves] == 0 } {
  error "no buffer of the register tree core_clk_regs"
}

set moved 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni [list $::env(WINDOW_MACRO) $::env(QUEUE_MACRO)] } {
    continue
  }
  set before [clock_arrival $inst A_CLK]
  set captures [read_capture_clocks $inst]
  if { [llength $captures] == 0 } {
    error "no register captures the read data of [$inst getName]"
  }
  set target [tcl::mathfunc::min {*}$captures]
  lassign [center [[$inst findITerm A_CLK] getBBox]] pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf buffer net
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads + [llength $clock_pins] > $fanout_limit } {
      continue
    }
    lassign [center [$buffer getBBox]] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $distance > [dbu $::env(MACRO_CLOCK_REACH)] } {
      continue
    }
    foreach out [$buffer getITerms] {
      if { [$out isOutputSignal] } {
        set arrival [get_property [get_pins [get_full_name [get_cells [$buffer getName]]]/[[$out getMTerm] getName]] arrival_max_rise]
      }
    }
    set miss [expr { abs($arrival - $target) }]
    if { $best eq "" || $miss < $best_miss } {
      set best $net
      set best_miss $miss
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "no net of the register tree with room for the clocks of [$inst getName]"
  }
  foreach pin $clock_pins {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $best
  }
  incr moved
  estimate_parasitics -placement
  puts [format "macro clocks: %s on %s, %.0f um away, A_CLK arrival %.3f -> %.3f ns, its %d read registers from %.3f ns" \
    [$inst getName] [$best getName] [um $best_distance] $before [clock_arrival $inst A_CLK] [llength $captures] $target]
}
if { $moved == 0 } {
  error "no SRAM found at this level"
}

# Port registers of the core clock near their mean arrival
#
# The top's register tree spreads from about 4.6 to 6 ns (runs/top_clock_tree.rst), and the
# registers at the ports (the first register behind each data input, the last ahead of each
# output, scan and test ports aside) must stay within the port-skew limit of their mean (0.5 ns).
# The late ones sit in the north margin, whose leaves the builder fed from level-7 buffers in the
# east strip, up to 1.5 mm south, through chains of wire buffers. For each leaf whose port
# registers arrive further than PORT_CLOCK_BAND from the mean, the leaf or a buffer of the chain
# that drives it alone goes over to the tree net within PORT_CLOCK_REACH, with room under the
# fanout limit, that brings the leaf nearest the mean; early leaves so move below later nets.
# On the top's tree of 2026-12-25 (commit cc48539) this took the port registers from 0.837 to
# 0.275 ns off their mean at the placement estimate.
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

proc balance_port_clocks { block root_name } {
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
  for { set pass 1 } { $pass <= 4 } { incr pass } {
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
    set mean [expr { [::tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) }]
    set spread [expr { max([tcl::mathfunc::max {*}$arrivals] - $mean, $mean - [tcl::mathfunc::min {*}$arrivals]) }]
    puts [format "port clocks: pass %d, %d port registers, mean %.3f ns, furthest %.3f ns from it" \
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
          set miss [expr { abs($predicted - $mean) }]
          if { $miss < $off - 0.1 && ($best eq "" || $miss < $best_miss) } {
            set best [list $node $input $net]
            set best_miss $miss
            set best_predicted $predicted
          }
        }
      }
      if { $best eq "" } {
        continue
      }
      lassign $best node input net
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

balance_port_clocks $block core_clk_regs

# Tree buffers that drive nothing now, after both moves
set removed 0
set changed 1
while { $changed } {
  set changed 0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]
         && ![string match wire* [$inst getName]] } {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set output [$iterm getNet]
      }
    }
    if { $output eq "" || $output eq "NULL" } {
      continue
    }
    set loads 0
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 && [llength [$output getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set changed 1
    }
  }
}
puts "macro clocks: $moved SRAMs moved to the register tree, $removed tree buffers without load removed"
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $build/reports/macro_clocks_setup.rpt
write_db $build/cts.odb
