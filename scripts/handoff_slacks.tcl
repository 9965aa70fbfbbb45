# Port slacks of one level at one corner, run by scripts/handoff.sh. SLACKS_STYLE=full reads the
# routed database with its parasitics in openroad, as sign-off times it, and writes the ports-only
# constraints beside its table; SLACKS_STYLE=view reads the hand-off Liberty in sta, placed once
# in a wrapper, with those constraints.

set style $::env(SLACKS_STYLE)
set report $::env(SLACKS_REPORT)
set ports_sdc $::env(SLACKS_PORTS_SDC)

if { $style eq "full" } {
  source $::env(FLOW_DIR)/common.tcl
  read_db $build/final.odb
  set spef $::env(SLACKS_SPEF)
  read_spef $spef
  set ::clock_tree_built 1
  foreach file $::env(SLACKS_SDC) {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
  read_spef $spef
} elseif { $style eq "view" } {
  # The cells' own view of the corner, for the drivers that the constraints name
  read_liberty $::env(SLACKS_CELLS)
  read_liberty -max $::env(SLACKS_LATE)
  read_liberty -min $::env(SLACKS_EARLY)
  read_verilog $::env(SLACKS_WRAPPER)
  link_design $::env(SLACKS_TOP)
  read_sdc $ports_sdc
  # The view carries the derates already, as the chip is told in doc/integration.rst
  set_timing_derate -cell_delay -early 1.0 [get_cells *]
  set_timing_derate -cell_delay -late 1.0 [get_cells *]
} else {
  error "handoff_slacks: unknown style $style"
}

# The ports-only constraints: the session's own as write_sdc gives them, each delay that counts
# from a register's clock pin moved onto the clock by that pin's arrival at this corner, and every
# command on an inner pin, cell or net left out, and the design's name, since the view sits in a
# wrapper. The derates stay, for the drivers at the pins.
# A delay counts from the pin's late arrival for its -max and from its early arrival for its -min,
# as the timer takes a reference pin.
proc ports_only { file } {
  set written $file.full
  write_sdc -no_timestamp -digits 6 $written
  set channel [open $written]
  set lines [split [read $channel] "\n"]
  close $channel
  set output [list "# Ports-only constraints derived from [file tail $written] at corner $::env(CORNERS)"]
  set moved 0
  foreach line $lines {
    if { [regexp {^\s*current_design} $line] } {
      continue
    }
    if { [regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line \
            -> command direction value middle pin rest] } {
      set side [expr { [string match *-max* $middle] ? "max" : "min" }]
      set edge [expr { [string match *-clock_fall* $middle] ? "fall" : "rise" }]
      regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $middle -> clock
      set arrival [get_property [get_pins $pin] arrival_${side}_$edge]
      if { ![string is double -strict $arrival] || abs($arrival) > 1e3 } {
        error "handoff_slacks: no clock arrival at $pin"
      }
      set latency [expr { $arrival - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]] }]
      set moved_value [expr { $direction eq "input" ? $value + $latency : $value - $latency }]
      set line [format "%s %.6f %s %s" $command $moved_value $middle $rest]
      incr moved
    }
    if { [regexp {get_(pins|cells|nets)} $line] } {
      continue
    }
    lappend output $line
  }
  set channel [open $file w]
  puts $channel [join $output "\n"]
  close $channel
  puts "handoff_slacks: $moved port delays moved onto their clocks"
}

# Worst slack of the paths from each input and to each output, the clocks' own ports aside
proc worst_slack { port side } {
  set from [expr { [get_property $port direction] eq "input" ? "-from" : "-to" }]
  set worst INF
  foreach end [find_timing_paths $from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if { $worst eq "INF" || $slack < $worst } {
      set worst $slack
    }
  }
  return [expr { [string toupper $worst] eq "INF" ? "INF" : [format %.4f $worst] }]
}

if { $style eq "full" } {
  ports_only $ports_sdc
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
sta::worst_slack_cmd max
set channel [open $report w]
puts $channel "# port direction setup_ns hold_ns ($style, corner $::env(CORNERS))"
set count 0
foreach port [lsort -command { apply { { a b } { string compare [get_full_name $a] [get_full_name $b] } } } [get_ports *]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if { $name in $clock_ports || $direction ni {input output} } {
    continue
  }
  puts $channel [join [list $name $direction [worst_slack $port max] [worst_slack $port min]] " "]
  incr count
}
close $channel
puts "handoff_slacks style=$style corner=$::env(CORNERS) ports=$count"
exit 0
