# Clock nets out of the data repairs

# Cells of the clock network below every clock port: each load with a clock input (A or CLK) and an output
# (X, Y or GCLK) that drives on, by name with its master. Registers, macro pins and diodes end a branch.
proc clock_guard_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set pending {}
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} continue
    if {[$port getName] ni $::clock_guard_ports} continue
    lappend pending [$port getNet]
  }
  if {![llength $pending]} {
    flow_fail "clock guard: none of the clock ports $::clock_guard_ports is connected"
  }
  set ::clock_guard_nets [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    dict set ::clock_guard_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] ni {A CLK}} continue
      set output ""
      foreach name {X Y GCLK} {
        set candidate [$inst findITerm $name]
        if {$candidate ne "NULL" && $candidate ne "" && [$candidate getNet] ne "NULL"} {
          set output $candidate
          break
        }
      }
      if {$output eq "" || [dict exists $cells [$inst getName]]} continue
      dict set cells [$inst getName] [list [[$inst getMaster] getName] [$net getName]]
      lappend pending [$output getNet]
    }
  }
  return $cells
}

# Names of the nets of the clock network
proc clock_network_nets {} {
  clock_guard_find_ports
  clock_guard_cells
  return [dict keys $::clock_guard_nets]
}

proc clock_guard_find_ports {} {
  set ::clock_guard_ports [lsort -unique [concat {*}[lmap clock [all_clocks] {
    lmap pin [get_property $clock sources] {get_full_name $pin}
  }]]]
}

# Note the clock network as the clock stages left it
proc clock_guard_note {label} {
  clock_guard_find_ports
  set ::clock_guard_before [clock_guard_cells]
  puts "clock guard: $label, [dict size $::clock_guard_before] cells on the clock nets of [join $::clock_guard_ports {, }]"
}

# Stop the stage when a repair put a cell on a clock net or sized a clock cell since the note
proc clock_guard_check {label} {
  if {![info exists ::clock_guard_before]} {
    flow_fail "clock guard: $label, no clock network was noted before the repairs"
  }
  set faults {}
  dict for {name item} [clock_guard_cells] {
    lassign $item master net
    if {![dict exists $::clock_guard_before $name]} {
      lappend faults "$name ($master) added on clock net $net"
    } elseif {[lindex [dict get $::clock_guard_before $name] 0] ne $master} {
      lappend faults "$name sized from [lindex [dict get $::clock_guard_before $name] 0] to $master on clock net $net"
    }
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
      puts "clock guard: $fault"
    }
    flow_fail "clock guard: $label, [llength $faults] repair cells on the clock nets"
  }
  puts "clock guard: $label, no repair cell on the clock nets ([dict size $::clock_guard_before] clock cells as noted)"
}
