# Clock rise and fall by cell

source flow/lib/stage.tcl

set corner [flow_env CORNER]
set odb [flow_env ODB]

proc give_up {message} {
  puts "clock edges: cannot measure: $message"
  exit 2
}

source [flow_env TECH_SETUP]
if {![info exists ::tech(lib,$corner)]} {
  give_up "no library for corner '$corner'"
}
if {![file exists $odb]} {
  give_up "$odb is missing"
}
read_db $odb
read_liberty $::tech(lib,$corner)
foreach key [lsort [array names ::tech sram_lib,*]] {
  read_liberty $::tech($key)
}
apply_tech_settings
set ::clock_tree_built 1
read_sdc [flow_env SDC_[string toupper [flow_env MODE func]]]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set source "extracted parasitics [file tail $::env(SPEF)]"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/lib/wiring.tcl

set clock [get_clocks [flow_env CLOCK clk]]
set period [get_property $clock period]
lassign [lmap edge [$clock waveform] {sta::time_sta_ui $edge}] rise_edge fall_edge
set port [$block findBTerm [get_name $clock]]
if {$port eq "NULL"} {
  give_up "no port [get_name $clock]"
}

# Report a tree cell's delay to the edge that the port's rising edge starts (R) and to the one its falling edge
# starts (F); a sink's F - R is the sum of its cells' and wires' differences
set report_file [flow_env REPORT /dev/stdout]
set out [open $report_file w]
proc say {line} {
  puts $::out $line
}

# R and F arrival of a timing pin after a given count of inverting stages
proc edge_arrivals {pin inverted} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set slew_rise [get_property $pin slew_max_rise]
  set slew_fall [get_property $pin slew_max_fall]
  foreach value [list $rise $fall $slew_rise $slew_fall] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      give_up "no arrival or slew at [get_full_name $pin]"
    }
  }
  if {$inverted % 2} {
    return [list $fall [expr {$rise - $::fall_edge}] $slew_fall $slew_rise]
  }
  return [list $rise [expr {$fall - $::fall_edge}] $slew_rise $slew_fall]
}

proc is_inverting {master} {
  return [string match *inv* $master]
}

# Wire of a net: length in um by layer
proc wire_layers {net} {
  array set lengths {}
  foreach shape [wire_shapes $net] {
    lassign $shape layer x0 y0 x1 y1
    if {![string match met* $layer] && ![string match li* $layer]} continue
    set length [expr {max($x1 - $x0, $y1 - $y0) / double($::dbu)}]
    if {![info exists lengths($layer)]} {
      set lengths($layer) 0.0
    }
    set lengths($layer) [expr {$lengths($layer) + $length}]
  }
  set total 0.0
  set parts {}
  foreach layer [lsort [array names lengths]] {
    set total [expr {$total + $lengths($layer)}]
    lappend parts [format "%s %.0f" $layer $lengths($layer)]
  }
  return [list $total [join $parts ", "]]
}

# The clock input and output of a tree cell
proc cell_pins {inst} {
  set output ""
  foreach name {X Y GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} {
      set output $iterm
      break
    }
  }
  set input ""
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && $iterm ne ""} {
      set input $iterm
      break
    }
  }
  return [list $input $output]
}

proc sta_pin {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    give_up "no timing pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# Kind of a tree cell, from its name and master
proc cell_kind {inst} {
  set name [$inst getName]
  set master [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
  if {[$inst findITerm GCLK] ne "NULL" && [$inst findITerm GCLK] ne ""} {
    return "gate $master"
  }
  foreach prefix {clock_trunk_end clock_trunk clock_root clock_large clock_middle clock_gated_driver clock_gated_leaf
      clock_leaf clock_delay clock_gdelay clock_edelay clock_ring} {
    if {[string match ${prefix}_* $name]} {
      return "$prefix $master"
    }
  }
  return "other [regsub {_?[0-9]+$} $name {}] $master"
}

# Walk the tree from the port: every tree cell once, with its count of inverting stages above it. A load is a sink
# when it is a macro's clock pin or a register's CLK; cells without a clock output (diodes) are counted apart.
set stages {}
array set inverted_at {}
array set parent_of {}
set pending [list [list [$port getNet] 0 ""]]
set sink_items {}
set other_loads 0
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net inverted parent
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend sink_items [list $iterm $inverted $parent]
      continue
    }
    lassign [cell_pins $inst] input output
    if {$output eq "" || $input eq "" || [$input getMTerm] ne [$iterm getMTerm]} {
      if {$pin_name eq "CLK" && $output eq ""} {
        lappend sink_items [list $iterm $inverted $parent]
      } else {
        incr other_loads
      }
      continue
    }
    set below [expr {$inverted + [is_inverting [[$inst getMaster] getName]]}]
    set inverted_at([$inst getName]) $inverted
    set parent_of([$inst getName]) $parent
    lappend stages $inst
    lappend pending [list [$output getNet] $below [$inst getName]]
  }
}
say "clock edges: clock [get_name $clock], corner $::corner, $source, [llength $stages] tree cells, [llength $sink_items] sinks, $other_loads other loads (diodes)"
say "clock edges: R is the edge that the port's rising edge starts, F the one its falling edge starts ([format %.3f $fall_edge] ns later); times in ns"
if {![llength $stages]} {
  give_up "no tree cell below port [get_name $clock]"
}

# Each cell's R and F delay from its input pin to its output pin, and its input wire's from the driver
array set cell_row {}
array set output_of {}
foreach inst $stages {
  set name [$inst getName]
  lassign [cell_pins $inst] input output
  set output_of($name) $output
}
foreach inst $stages {
  set name [$inst getName]
  lassign [cell_pins $inst] input output
  set inverted $inverted_at($name)
  lassign [edge_arrivals [sta_pin $input] $inverted] r_in f_in sr_in sf_in
  set below [expr {$inverted + [is_inverting [[$inst getMaster] getName]]}]
  lassign [edge_arrivals [sta_pin $output] $below] r_out f_out sr_out sf_out
  set parent $parent_of($name)
  if {$parent eq ""} {
    set r_drv 0.0
    set f_drv 0.0
  } else {
    lassign [edge_arrivals [sta_pin $output_of($parent)] $inverted] r_drv f_drv
  }
  set net [$output getNet]
  lassign [wire_layers $net] length layers
  set fanout [expr {[llength [$net getITerms]] - 1}]
  set cell_row($name) [list [cell_kind $inst] [expr {$r_in - $r_drv}] [expr {$f_in - $f_drv}] \
    [expr {$r_out - $r_in}] [expr {$f_out - $f_in}] $r_out $f_out $sr_in $sf_in $sr_out $sf_out \
    [$net getName] $length $layers $fanout]
}

# Cell kinds: how much each adds to F - R, in the cell and in the wire into it
proc stats {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
  return [format "%+.3f %+.3f %+.3f" [lindex $values 0] $mean [lindex $values end]]
}
array set kind_cell {}
array set kind_wire {}
foreach name [array names cell_row] {
  lassign $cell_row($name) kind wr wf cr cf
  lappend kind_cell($kind) [expr {$cf - $cr}]
  lappend kind_wire($kind) [expr {$wf - $wr}]
}
say ""
say "Cell kinds: F - R added by the cell and by the wire into it (min, mean, max)"
say [format "%-40s %6s  %-22s  %-22s" kind cells "cell F-R" "input wire F-R"]
foreach kind [lsort [array names kind_cell]] {
  say [format "%-40s %6d  %-22s  %-22s" $kind [llength $kind_cell($kind)] [stats $kind_cell($kind)] [stats $kind_wire($kind)]]
}

# Sinks: R, F and F - R, and the branch kind
proc branch_of {parent} {
  set chain {}
  while {$parent ne ""} {
    set chain [linsert $chain 0 $parent]
    set parent $::parent_of($parent)
  }
  return $chain
}
proc branch_kind {iterm chain} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set kind "SRAM clock pin"
  } else {
    set kind ungated
    foreach name $chain {
      set inst [[ord::get_db_block] findInst $name]
      if {[$inst findITerm GCLK] ne "NULL" && [$inst findITerm GCLK] ne ""} {
        set kind gated
      }
    }
  }
  foreach name $chain {
    if {[regexp {^(clock_delay|clock_gdelay|clock_edelay)_} $name]} {
      return "$kind, padded"
    }
  }
  return $kind
}
set sinks {}
foreach item $sink_items {
  lassign $item iterm inverted parent
  set pin [sta_pin $iterm]
  lassign [edge_arrivals $pin $inverted] r f sr sf
  set chain [branch_of $parent]
  lappend sinks [list [get_full_name $pin] $r $f [expr {$f - $r}] [branch_kind $iterm $chain] $chain $sr $sf]
}
set by_r [lsort -real -index 1 $sinks]
set by_f [lsort -real -index 2 $sinks]
set by_offset [lsort -real -index 3 $sinks]
say ""
say [format "Sinks: R %.3f to %.3f (skew %.3f), F %.3f to %.3f (skew %.3f), F - R %+.3f to %+.3f" \
  [lindex $by_r 0 1] [lindex $by_r end 1] [expr {[lindex $by_r end 1] - [lindex $by_r 0 1]}] \
  [lindex $by_f 0 2] [lindex $by_f end 2] [expr {[lindex $by_f end 2] - [lindex $by_f 0 2]}] \
  [lindex $by_offset 0 3] [lindex $by_offset end 3]]
array set kind_sinks {}
foreach sink $sinks {
  lappend kind_sinks([lindex $sink 4]) $sink
}
say [format "%-24s %6s  %-22s  %-22s  %-22s" "branch kind" sinks "R" "F" "F-R"]
foreach kind [lsort [array names kind_sinks]] {
  set list $kind_sinks($kind)
  say [format "%-24s %6d  %-22s  %-22s  %-22s" $kind [llength $list] [stats [lmap s $list {lindex $s 1}]] \
    [stats [lmap s $list {lindex $s 2}]] [stats [lmap s $list {lindex $s 3}]]]
}

# Paths of chosen sinks, cell by cell
proc path_table {title sink} {
  lassign $sink name r f offset kind chain sr sf
  say ""
  say [format "%s: %s (%s), R %.3f, F %.3f, F - R %+.3f, sink slew R %.3f F %.3f" $title $name $kind $r $f $offset $sr $sf]
  say [format "  %-34s %-26s %7s %7s %7s %7s %7s %6s %6s %6s %6s  %s" cell kind "wire R" "wire F" "cell R" "cell F" "F-R" \
    "in sR" "in sF" "out sR" "out sF" "output net, um, layers, fanout"]
  set total 0.0
  foreach cell $chain {
    lassign $::cell_row($cell) kind wr wf cr cf r_out f_out sr_in sf_in sr_out sf_out net length layers fanout
    set total [expr {$total + ($wf - $wr) + ($cf - $cr)}]
    say [format "  %-34s %-26s %7.3f %7.3f %7.3f %7.3f %+7.3f %6.3f %6.3f %6.3f %6.3f  %s, %.0f, %s, %d" $cell $kind \
      $wr $wf $cr $cf $total $sr_in $sf_in $sr_out $sf_out $net $length $layers $fanout]
  }
  set last [lindex $chain end]
  lassign $::cell_row($last) - - - - - r_out f_out
  say [format "  %-34s %-26s %7.3f %7.3f %7s %7s %+7.3f" "(wire to sink)" "" [expr {$r - $r_out}] [expr {$f - $f_out}] "" "" $offset]
}
set chosen [list "earliest R" [lindex $by_r 0] "latest R" [lindex $by_r end] "earliest F" [lindex $by_f 0] \
  "latest F" [lindex $by_f end] "smallest F - R" [lindex $by_offset 0] "largest F - R" [lindex $by_offset end]]
foreach kind [lsort [array names kind_sinks]] {
  set list [lsort -real -index 3 $kind_sinks($kind)]
  lappend chosen "$kind, smallest F - R" [lindex $list 0] "$kind, largest F - R" [lindex $list end]
}
foreach wanted [flow_env SINKS none] {
  if {$wanted eq "none"} continue
  set found {}
  foreach sink $sinks {
    if {[string map {\\ {}} [lindex $sink 0]] eq [string map {\\ {}} $wanted]} {
      set found $sink
    }
  }
  if {![llength $found]} {
    give_up "no sink $wanted"
  }
  lappend chosen "named sink" $found
}
foreach {title sink} $chosen {
  path_table $title $sink
}
close $out
puts "clock edges: report in $report_file"
