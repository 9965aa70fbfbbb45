# Scan chains stitched by placement into the free scan ports

proc scan_flop_masters { } {
  set masters {}
  foreach pair $::env(SCAN_FLOPS) {
    lappend masters [lindex [split $pair :] 1]
  }
  return $masters
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Position along a serpentine over horizontal bands, which keeps hops short
proc serpentine_key { inst band } {
  lassign [inst_center $inst] x y
  set row [expr { $y / $band }]
  if { $row % 2 } {
    set x [expr { -$x }]
  }
  return [list $row $x]
}

proc compare_keys { a b } {
  foreach u [lindex $a 1] v [lindex $b 1] {
    if { $u < $v } { return -1 }
    if { $u > $v } { return 1 }
  }
  return 0
}

proc no_chain_end { name } {
  return [regexp {(^|\.)stage1(\$|\\?\[|$)} $name]
}

proc port_index { name } {
  regexp {\[(\d+)\\?\]$} [string map {\\ {}} $name] -> index
  return $index
}

# Driver of a net, or "" for none
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  return ""
}

proc is_tie { iterm } {
  return [expr { $iterm ne "" && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] }]
}

# A scan output is free while a tie cell drives it, directly or through one buffer
proc tied_output { bterm } {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    return 1
  }
  set driver [net_driver $net]
  if { $driver eq "" || [is_tie $driver] } {
    return 1
  }
  set inst [$driver getInst]
  if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    set input [[$inst findITerm A] getNet]
    return [expr { $input ne "NULL" && [is_tie [net_driver $input]] }]
  }
  return 0
}

proc remove_unused_tie { net } {
  if { [llength [$net getBTerms]] || [llength [$net getITerms]] > 1 } {
    return
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

proc stitch_scan_chains { chains_file } {
  set block [ord::get_db_block]
  set band [dbu 40]

  # Free scan ports: inputs that drive nothing, outputs tied off
  set free_in {}
  set free_out {}
  foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    set net [$bterm getNet]
    if { [string match {scan_in\[*} $name] } {
      if { $net eq "NULL" || [llength [$net getITerms]] == 0 } {
        dict set free_in [port_index $name] $bterm
      }
    } elseif { [string match {scan_out\[*} $name] && [tied_output $bterm] } {
      dict set free_out [port_index $name] $bterm
    }
  }
  set ports {}
  foreach index [lsort -integer [dict keys $free_in]] {
    if { [dict exists $free_out $index] } {
      lappend ports [list [dict get $free_in $index] [dict get $free_out $index]]
    }
  }
  set chain_count [llength $ports]
  if { $chain_count == 0 } {
    error "no free scan_in/scan_out pair"
  }

  # Scan flops by shift clock
  set masters [scan_flop_masters]
  set domains {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] in $masters } {
      dict lappend domains [shift_clock_source [$inst findITerm CLK]] $inst
    }
  }
  set total 0
  dict for {domain flops} $domains {
    incr total [llength $flops]
  }
  if { [llength [dict keys $domains]] > $chain_count } {
    error "[llength [dict keys $domains]] scan clock domains for $chain_count chains"
  }

  # Chains per domain in proportion to its flops, at least one each
  set shares {}
  set given 0
  dict for {domain flops} $domains {
    set share [expr { max(1, int(double([llength $flops]) * $chain_count / $total)) }]
    dict set shares $domain $share
    incr given $share
  }
  while { $given < $chain_count } {
    set longest ""
    dict for {domain share} $shares {
      set length [expr { double([llength [dict get $domains $domain]]) / $share }]
      if { $longest eq "" || $length > $best } {
        set longest $domain
        set best $length
      }
    }
    dict incr shares $longest
    incr given
  }

  # Order each domain along the serpentine and cut it into equal runs
  set chains {}
  dict for {domain flops} $domains {
    set keyed {}
    foreach inst $flops {
      lappend keyed [list $inst [serpentine_key $inst $band]]
    }
    set ordered {}
    foreach item [lsort -command compare_keys $keyed] {
      lappend ordered [lindex $item 0]
    }
    set share [dict get $shares $domain]
    set count [llength $ordered]
    for { set k 0 } { $k < $share } { incr k } {
      set first [expr { $k * $count / $share }]
      set last [expr { ($k + 1) * $count / $share - 1 }]
      set chain [lrange $ordered $first $last]
      # A synchronizer's first stage never ends a chain
      set end [expr { [llength $chain] - 1 }]
      while { $end > 0 && [no_chain_end [[lindex $chain $end] getName]] } {
        incr end -1
      }
      set tail [lindex $chain $end]
      set chain [lreplace $chain $end $end]
      lappend chain $tail
      lappend chains [list $domain $chain]
    }
  }

  # Connect scan_in, flop to flop through SCD, and the last Q to scan_out
  set report [open $chains_file w]
  set lengths {}
  foreach chain $chains port $ports {
    lassign $chain domain flops
    lassign $port in_bterm out_bterm
    set net [$in_bterm getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block [$in_bterm getName]]
      $in_bterm connect $net
    }
    foreach flop $flops {
      [$flop findITerm SCD] connect $net
      set q [$flop findITerm Q]
      set net [$q getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
        $q connect $net
      }
    }
    set old [$out_bterm getNet]
    set driver [expr { $old eq "NULL" ? "" : [net_driver $old] }]
    if { $driver ne "" && ![is_tie $driver] } {
      # The port's buffer stays and takes the last Q instead of the tie
      set input [[$driver getInst] findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $net
      remove_unused_tie $tie_net
    } else {
      if { $old ne "NULL" } {
        $out_bterm disconnect
        remove_unused_tie $old
      }
      if { [llength [$net getBTerms]] == 0 } {
        $out_bterm connect $net
      } else {
        set name [string map {\\ {} [ _ ] {}} [$out_bterm getName]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] ${name}_buffer]
        [$buffer findITerm A] connect $net
        set out_net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm X] connect $out_net
        $out_bterm connect $out_net
        lassign [inst_center [lindex $flops end]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      }
    }
    lappend lengths [llength $flops]
    puts $report "chain [port_index [$in_bterm getName]] [$in_bterm getName] [$out_bterm getName] clock $domain length [llength $flops]"
    foreach flop $flops {
      puts $report "  [$flop getName]"
    }
  }
  close $report

  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  puts "scan chains: $chain_count chains, $total flops, lengths $lengths"
  if { $shortest < 0.9 * $longest } {
    error "scan chains out of balance: $shortest against $longest"
  }
  return $lengths
}
