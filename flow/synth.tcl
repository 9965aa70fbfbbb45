# Yosys synthesis of one level, run as yosys -c flow/synth.tcl
yosys -import

set design $::env(DESIGN)
set out $::env(BUILD_DIR)
set stdlib $::env(SLOW_LIB)
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

# Cell and macro views
read_liberty -lib $stdlib
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty -lib $lib
}

# The top sees each partition as a black box with its RTL ports
if { [info exists ::env(BLACKBOX_FILES)] && $::env(BLACKBOX_FILES) ne "" } {
  read_slang --top rau_part $::env(PKG_FILE) {*}$::env(BLACKBOX_FILES)
  hierarchy -top rau_part
  blackbox rau_part
}

# Elaboration, flat with instance paths in the names
read_slang --top $design $::env(PKG_FILE) {*}$::env(RTL_FILES)
hierarchy -check -top $design
tee -q -o $out/reports/synth_elaborated.txt stat

# Generic synthesis
synth -top $design -flatten -run :fine
synth -top $design -flatten -run fine:check -noabc
opt_clean -purge

# Flops keep the register names
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $stdlib {*}$dont_use
opt

# Delay-oriented mapping
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints
setundef -zero
abc -script $::env(FLOW_DIR)/abc.script -liberty $stdlib {*}$dont_use -constr $out/abc.constr

# ABC buffers go, the placer repairs fanout later; wrapper cells are left alone
techmap -map $::env(FLOW_DIR)/unbuffer.v t:sg13g2_buf_* {n:$abc$*} %i
opt_clean -purge

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# Mapped cells take the instance path of the net they drive and a number
autoname
set count 0
yosys cd $design
foreach line [split [tee -q -s result.string select -list {c:*_sg13g2_*}] "\n"] {
  if { $line eq "" } {
    continue
  }
  set name [string range $line [string length $design/] end]
  set path [string range $name 0 [string first _sg13g2_ $name]-1]
  set prefix ""
  regexp {^(.*)\.[^.]*$} $path -> prefix
  if { $prefix ne "" } {
    set prefix "$prefix."
  }
  yosys rename $name "\\${prefix}_[incr count]_"
}
yosys cd ..

tee -o $out/reports/synth_check.txt check -assert -mapped
tee -q -o $out/reports/synth_stat.txt stat -liberty $stdlib
tee -q -o $out/reports/synth_stat.json stat -json -liberty $stdlib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# Cell count as the size check counts it, buffers and ties aside
package require json
set stat [open $out/reports/synth_stat.json]
set modules [dict get [json::json2dict [read $stat]] modules]
close $stat
set types [dict get $modules "\\$design" num_cells_by_type]
set total 0
set buffers 0
set ties 0
set flops 0
set macros 0
dict for {type count} $types {
  incr total $count
  switch -glob -- $type {
    sg13g2_buf_* { incr buffers $count }
    sg13g2_tie* { incr ties $count }
    sg13g2_*df* { incr flops $count }
    RM_* - rau_part { incr macros $count }
  }
}
set area [dict get $modules "\\$design" area]
set report [open $out/reports/synth_cells.txt w]
puts $report "design $design"
puts $report "cells $total"
puts $report "logic_cells [expr {$total - $buffers - $ties}]"
puts $report "buffers $buffers"
puts $report "ties $ties"
puts $report "flops $flops"
puts $report "macros $macros"
puts $report "area_um2 [format %.1f $area]"
close $report
