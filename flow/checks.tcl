# Checks that stop a stage

proc fail_check { title problems } {
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  if { [llength $problems] > 20 } {
    puts "  ... [llength $problems] in all"
  }
  error "$title: [llength $problems] found"
}

# Every macro is placed inside the core, on the placement grid, and overlaps no other
proc check_macro_placement { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set problems {}
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set lx [$box xMin]
    set ly [$box yMin]
    if { ![$inst isPlaced] } {
      lappend problems "$name is not placed"
      continue
    }
    if { $lx < [$core xMin] || $ly < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend problems "$name lies outside the core"
    }
    if { $lx % $grid || $ly % $grid } {
      lappend problems "$name is off the manufacturing grid"
    }
    if { ($lx - [$core xMin]) % $site_width || ($ly - [$core yMin]) % $row_height } {
      lappend problems "$name is off the site and row grid"
    }
  }
  for { set i 0 } { $i < [llength $macros] } { incr i } {
    set a [[lindex $macros $i] getBBox]
    for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
      set b [[lindex $macros $j] getBBox]
      if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
        lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if { [llength $problems] } {
    fail_check "illegal macro placement" $problems
  }
  puts "macro placement: [llength $macros] macros legal"
}

# Every supply pin of every instance is on a supply net of its kind
proc check_supply_connections { } {
  set problems {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ne "POWER" && $type ne "GROUND" } {
        continue
      }
      incr count
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif { [$net getSigType] ne $type } {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName] ([$net getSigType])"
      }
    }
  }
  if { [llength $problems] } {
    fail_check "unconnected supply" $problems
  }
  puts "supply connections: $count supply pins connected"
}

# The SDC is read strictly: a command whose objects match nothing stops the stage
proc read_sdc_strict { file } {
  tee -quiet -variable messages [list read_sdc $file]
  puts $messages
  set problems {}
  foreach line [split $messages "\n"] {
    if { [regexp {STA-\d+} $line] && [regexp -nocase {not found|no .* match|matches nothing|unmatched} $line] } {
      lappend problems [string trim $line]
    }
  }
  if { [llength $problems] } {
    fail_check "SDC objects that match nothing in $file" $problems
  }
}

# No endpoint without a constraint and no register without a clock
proc check_constrained { } {
  set errors [sta::check_timing_cmd 0 0 0 1 1 0 1]
  if { [llength $errors] } {
    set problems {}
    foreach error $errors {
      lappend problems [lindex $error 0]
      foreach object [lrange $error 1 10] {
        lappend problems "  $object"
      }
    }
    fail_check "unconstrained timing" $problems
  }
  puts "constraints: every endpoint constrained"
}

# TopMetal2 lines wider than 5 um keep 5 um from their neighbours where they run side by side for over 50 um
proc check_topmetal2_spacing { } {
  set wide [dbu 5.0]
  set run [dbu 50.0]
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { ![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2" } {
          lappend shapes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] [$net getName]]
        }
      }
    }
  }
  set problems {}
  set count [llength $shapes]
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $shapes $i] ax0 ay0 ax1 ay1 anet
    for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
      lassign [lindex $shapes $j] bx0 by0 bx1 by1 bnet
      if { min($ax1 - $ax0, $ay1 - $ay0) <= $wide && min($bx1 - $bx0, $by1 - $by0) <= $wide } {
        continue
      }
      set gap_x [expr { max($bx0 - $ax1, $ax0 - $bx1) }]
      set gap_y [expr { max($by0 - $ay1, $ay0 - $by1) }]
      if { $gap_x > 0 && $gap_y < -$run && $gap_x < $wide } {
        lappend problems [format "%s and %s %.2f um apart at x %.1f" $anet $bnet [um $gap_x] [um $ax1]]
      } elseif { $gap_y > 0 && $gap_x < -$run && $gap_y < $wide } {
        lappend problems [format "%s and %s %.2f um apart at y %.1f" $anet $bnet [um $gap_y] [um $ay1]]
      }
    }
  }
  if { [llength $problems] } {
    fail_check "TopMetal2 spacing" $problems
  }
  puts "TopMetal2 spacing: $count shapes, none closer than 5 um beside a wide line"
}

# Every data port's cells at its pin stand within PORT_CELL_REACH um of it
proc check_port_cells { } {
  set problems {}
  set ports [data_ports]
  foreach bterm $ports {
    foreach inst [pin_cells $bterm] {
      set distance [pin_distance $bterm $inst]
      if { $distance > $::env(PORT_CELL_REACH) } {
        lappend problems [format "%s %s: %s (%s) %.1f um from the pin" [string tolower [$bterm getIoType]] \
          [$bterm getName] [$inst getName] [[$inst getMaster] getName] $distance]
      }
    }
  }
  if { [llength $problems] } {
    fail_check "port cells away from their pins" $problems
  }
  puts "port cells: [llength $ports] data ports, each with its cells within $::env(PORT_CELL_REACH) um of the pin"
}
