# Metal-only ECO library: spare clusters and their mapping, called by the metal-only ECO stage only

# Spare cells by cluster, as a dict cluster -> {kind -> instances}; names are spare_<cluster>_<kind>_<n>
proc spare_clusters {} {
  set clusters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> cluster kind index]} continue
    dict lappend clusters $cluster $kind $inst
  }
  dict for {cluster kinds} $clusters {
    set grouped [dict create]
    foreach {kind inst} $kinds {
      dict lappend grouped $kind $inst
    }
    dict set clusters $cluster $grouped
  }
  return $clusters
}

# Centre of a cluster's cells in DBU
proc cluster_centre {kinds} {
  set xs {}
  set ys {}
  dict for {kind insts} $kinds {
    foreach inst $insts {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A spare is free when each signal input sits on its cluster's tie nets (a flip-flop's clock on any net) and
# no output drives a net. A diode is free when its pin is unconnected.
proc spare_is_free {inst cluster} {
  set ties [list spare_${cluster}_lo spare_${cluster}_hi]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {[[$inst getMaster] getName] eq [lindex $::tech(diode) 0]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$pin eq "CLK"} {
      if {$net eq "NULL"} { return 0 }
    } elseif {$net eq "NULL" || [$net getName] ni $ties} {
      return 0
    }
  }
  return 1
}

proc output_iterm {inst} {
  set outputs [lmap iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND}} {set iterm} else continue
  }]
  if {[llength $outputs] != 1} {
    flow_fail "[$inst getName] has [llength $outputs] signal outputs, expected one"
  }
  return [lindex $outputs 0]
}

proc find_iterm {path} {
  set split [string last / $path]
  set inst [[ord::get_db_block] findInst [string range $path 0 [expr {$split - 1}]]]
  if {$split < 1 || $inst eq "NULL"} {
    flow_fail "change: no instance for pin $path"
  }
  set iterm [$inst findITerm [string range $path [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    flow_fail "change: no pin $path"
  }
  return $iterm
}

# Net of a source {net NAME} or {pin INSTANCE/PIN}; a gate's output is resolved by the caller
proc source_net {source} {
  lassign $source kind name
  switch $kind {
    net {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        flow_fail "change: no net $name"
      }
    }
    pin {
      set net [[find_iterm $name] getNet]
      if {$net eq "NULL"} {
        flow_fail "change: pin $name is unconnected"
      }
    }
    default {
      flow_fail "change: unknown source '$source', expected net, pin or gate"
    }
  }
  set drivers [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}]
  if {[llength $drivers] + [llength [$net getBTerms]] < 1} {
    flow_fail "change: net [$net getName] has no driver"
  }
  return $net
}

# Centre of the existing pins that a change connects to, in DBU
proc change_centre {gates moves} {
  set points {}
  foreach {name kind inputs} $gates {
    foreach {pin source} $inputs {
      if {[lindex $source 0] eq "gate"} continue
      foreach iterm [[source_net $source] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend points [lrange [$iterm getAvgXY] 1 2]
        }
      }
    }
  }
  foreach {path source} $moves {
    lappend points [lrange [[find_iterm $path] getAvgXY] 1 2]
  }
  if {![llength $points]} {
    flow_fail "change: no existing pin to place the change by"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  return [list $x $y]
}

# Pick for each gate the free spare of its kind in the nearest cluster that still has one, as gate -> instance
proc map_spares {gates centre} {
  set clusters [spare_clusters]
  if {![dict size $clusters]} {
    flow_fail "the database holds no spare cell named spare_<cluster>_<kind>_<n>"
  }
  lassign $centre x y
  set ranked {}
  dict for {cluster kinds} $clusters {
    lassign [cluster_centre $kinds] cx cy
    lappend ranked [list $cluster [expr {abs($cx - $x) + abs($cy - $y)}]]
  }
  set ranked [lsort -integer -index 1 $ranked]
  set taken {}
  set mapping [dict create]
  foreach {name kind inputs} $gates {
    set found ""
    foreach item $ranked {
      set cluster [lindex $item 0]
      if {![dict exists $clusters $cluster $kind]} continue
      foreach inst [lsort -command compare_names [dict get $clusters $cluster $kind]] {
        if {$inst in $taken || ![spare_is_free $inst $cluster]} continue
        set found $inst
        break
      }
      if {$found ne ""} break
    }
    if {$found eq ""} {
      flow_fail "change: no free spare of kind $kind left for gate $name"
    }
    lappend taken $found
    dict set mapping $name $found
  }
  return $mapping
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Cells of the block as name -> {master x y orient status}, to prove that the ECO changed none
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

proc compare_cells {before after} {
  set faults {}
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      lappend faults "$name removed"
    } elseif {[dict get $after $name] ne $cell} {
      lappend faults "$name changed from {$cell} to {[dict get $after $name]}"
    }
  }
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      lappend faults "$name added"
    }
  }
  return $faults
}

# Connect a free diode of the nearest cluster to each net, as {net diode}
proc connect_spare_diodes {names} {
  set block [ord::get_db_block]
  set clusters [spare_clusters]
  set diode [lindex $::tech(diode) 0]
  set pairs {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      flow_fail "antenna: no net $name"
    }
    set points [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {lrange [$iterm getAvgXY] 1 2} else continue
    }]
    lassign [lindex $points 0] x y
    set best ""
    set best_distance ""
    dict for {cluster kinds} $clusters {
      if {![dict exists $kinds diode]} continue
      foreach inst [dict get $kinds diode] {
        if {[[$inst getMaster] getName] ne $diode || ![spare_is_free $inst $cluster]} continue
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      flow_fail "antenna: no free spare diode left for net $name"
    }
    $best setDoNotTouch 0
    [$best findITerm [lindex $::tech(diode) 1]] connect $net
    $best setDoNotTouch 1
    lappend pairs [list $name [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  return $pairs
}

# Nets of an antenna report
proc antenna_nets {report} {
  set nets {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend nets $name
    }
  }
  close $stream
  return [lsort -unique $nets]
}
