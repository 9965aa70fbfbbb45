# SRAM clocks of the top on the register tree
#
# The tree builder puts the SRAMs on one macro tree with the partitions and delays that tree to
# the partitions' insertion delay: the egress buffer's clock came 1.6 ns after its capture flops',
# and its 6.9 ns read path missed setup by 0.606 ns (runs/top_clock_tree.rst). Each SRAM's clock
# pins go over to a net of the register tree or of the port registers' subtree with room for them
# under the fanout limit, whose buffer stands within MACRO_CLOCK_REACH of the clock pin. Of those
# nets, the latest that arrives no later than the registers capturing the SRAM's read data is
# taken, since the read path binds and the write paths have slack to spare; without one, the
# earliest. Tree buffers left without a load are removed.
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
            lappend arrivals [pin_arrival $inst CLK]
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

# Nets of the register tree and the port registers' subtree, at every level. In the north-west
# corner the register tree's nets within reach came 0.4 to 0.7 ns after egress buffer 1's read
# capture at the estimate and 1.5 ns after it at global route, where the read then missed by 1.0 ns
# (top_groute_8, runs/top_clock_tree.rst).
set leaves {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_*_core_clk_regs [$inst getName]] || [string match clkbuf_*_port_clk [$inst getName]] } {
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
  set before [pin_arrival $inst A_CLK]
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
    set late [expr { $arrival > $target }]
    set miss [expr { abs($arrival - $target) }]
    if { $best eq "" || $late < $best_late || ($late == $best_late && $miss < $best_miss) } {
      set best $net
      set best_late $late
      set best_miss $miss
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "no clock tree net with room for the clocks of [$inst getName]"
  }
  foreach pin $clock_pins {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $best
  }
  incr moved
  estimate_parasitics -placement
  puts [format "macro clocks: %s on %s, %.0f um away, A_CLK arrival %.3f -> %.3f ns, its %d read registers from %.3f ns" \
    [$inst getName] [$best getName] [um $best_distance] $before [pin_arrival $inst A_CLK] [llength $captures] $target]
}
if { $moved == 0 } {
  error "no SRAM found at this level"
}

# Tree buffers that drive nothing now but the builder's dummy loads. Once the SRAMs have moved, the
# macro tree that fed them and port_clock_root before its trunk (flow/cts.tcl) is such a branch:
# 30 buffers that would still load the core clock mux.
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
    set dummies {}
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        if { [string match clkload* [[$iterm getInst] getName]] } {
          lappend dummies [$iterm getInst]
        } else {
          incr loads
        }
      }
    }
    if { $loads == 0 && [llength [$output getBTerms]] == 0 } {
      foreach dummy $dummies {
        odb::dbInst_destroy $dummy
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set changed 1
    }
  }
}
puts "macro clocks: $moved SRAMs moved to the register tree, $removed tree buffers without load removed"
estimate_parasitics -placement
lassign [port_clock_arrivals [dict values [port_registers $block]]] mean arrivals
puts "macro clocks: [port_clock_summary $mean $arrivals]"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $build/reports/macro_clocks_setup.rpt
write_db $build/cts.odb
