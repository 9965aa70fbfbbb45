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
    [$inst getName] [$best getName] [um $best_distance] $before [pin_arrival $inst A_CLK] [llength $captures] $target]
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
# On the session-4 tree this took the port registers from 0.837 to 0.275 ns off their mean at the
# placement estimate.
balance_port_clocks $block core_clk_regs 4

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
