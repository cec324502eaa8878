# Hand-off views

source flow/lib/stage.tcl
source flow/lib/checks.tcl

set build [flow_env BUILD]
set views $build/views
set scratch $build/views_work
file mkdir $views $scratch
source [flow_env TECH_SETUP]

# Load the routed block with one corner's cells, since a session with several gives every view the slow delays
proc load_block {corner} {
  if {![info exists ::tech(lib,$corner)]} {
    flow_fail "views: no library for corner '$corner'"
  }
  set odb [flow_env BUILD]/final.odb
  if {![file readable $odb]} {
    flow_fail "views: missing $odb"
  }
  read_db $odb
  read_liberty $::tech(lib,$corner)
  foreach key [lsort [array names ::tech sram_lib,*]] {
    read_liberty $::tech($key)
  }
  apply_tech_settings
  return [[ord::get_db_block] getName]
}

proc check_written {file} {
  if {![file exists $file] || [file size $file] == 0} {
    flow_fail "views: $file was not written"
  }
  puts [format "views: wrote %s (%.1f MB)" [file tail $file] [expr {[file size $file] / 1e6}]]
}

# Write one mode's SDC as signed off, in a session of its own, because OpenSTA cannot drop a read SDC
if {[info exists ::env(VIEW_SDC_MODE)]} {
  set mode $::env(VIEW_SDC_MODE)
  set ::env(MODE) $mode
  set design [load_block [flow_env VIEW_CORNER]]
  read_mode_sdc 1
  set sdc $views/${design}_$mode.sdc
  write_sdc -no_timestamp $sdc
  check_written $sdc
  exit
}

set corner [flow_env VIEW_CORNER]
set design [load_block $corner]

# Copy the mode's constraints with no driving cell on the clock ports. write_timing_model adds the clock
# driver's delay to every arc, and the chip's own clock tree takes its place.
set mode [flow_env MODE func]
set source_sdc [flow_env SDC_[string toupper $mode]]
set model_constraints $scratch/constraints_$corner
file delete -force $model_constraints
file copy [file dirname $source_sdc] $model_constraints
set edits 0
foreach file [glob -nocomplain $model_constraints/*.sdc] {
  set stream [open $file]
  set text [read $stream]
  close $stream
  incr edits [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]\s*$} $text {\1[all_inputs -no_clocks]} text]
  set stream [open $file w]
  puts -nonewline $stream $text
  close $stream
}
if {$edits == 0} {
  flow_fail "views: no set_driving_cell on \[all_inputs\] in the SDC files beside $source_sdc"
}
set ::env(SDC_[string toupper $mode]) $model_constraints/[file tail $source_sdc]
read_mode_sdc 1
set ::env(SDC_[string toupper $mode]) $source_sdc

# Check that no clock port kept a driving cell
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set check_sdc $scratch/model_$corner.sdc
write_sdc -no_timestamp $check_sdc
set stream [open $check_sdc]
set driven {}
set drive_lines 0
foreach line [split [read $stream] \n] {
  if {![string match set_driving_cell* $line]} continue
  if {![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> ports] && ![regexp {\[get_ports ([^\s\{\}]+)\]$} $line -> ports]} {
    flow_fail "views: cannot read the ports of '$line' in $check_sdc"
  }
  incr drive_lines
  foreach port $ports {
    if {$port in $clock_ports} {
      lappend driven $port
    }
  }
}
close $stream
if {$drive_lines == 0} {
  flow_fail "views: $check_sdc sets no driving cell on any input"
}
if {![llength $clock_ports]} {
  flow_fail "views: the $mode constraints define no clock on a port"
}
if {[llength $driven]} {
  flow_fail "views: clock ports [lsort -unique $driven] still have a driving cell in $check_sdc"
}
puts "views: no driving cell on the clock ports [lsort -unique $clock_ports]"

# Classify the drivers that report_parasitic_annotation lists: nets with no load, tie cells, the rest
proc classify_unannotated {report} {
  set block [ord::get_db_block]
  set section ""
  set counts [dict create no_load 0 tie 0 other 0 partial 0]
  set others {}
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} { set section full; continue }
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} { set section partial; continue }
    if {[string trim $line] eq ""} continue
    if {![regexp {^ (\S.*)$} $line -> name]} {
      # load pins of a partially annotated driver are indented by two
      continue
    }
    if {$section eq "partial"} {
      dict incr counts partial
      lappend others "partial $name"
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set port [get_ports -quiet $name]
      if {$port eq ""} { flow_fail "views: unannotated driver $name is neither a pin nor a port" }
      set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
      if {$bterm eq "NULL"} { flow_fail "views: no port [get_full_name $port] in the database" }
      set net [$bterm getNet]
    } else {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
    }
    if {$net eq "NULL"} {
      dict incr counts no_load
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
      dict incr counts no_load
    } elseif {$pin ne "" && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName] eq $::tech(tie_cell)} {
      dict incr counts tie
      lappend others "tie $name [$net getName] pins $pins wire [expr {[$net getWire] ne "NULL"}]"
    } else {
      dict incr counts other
      lappend others "other $name [$net getName] pins $pins"
    }
  }
  return [list $counts $others]
}

# Extract with the kit's rules for this corner
set rules [flow_env PDK_ROOT]/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get {slow max typical nom fast min} $corner].calibre
if {![file readable $rules]} {
  flow_fail "views: missing extraction rules $rules"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set spef $views/${design}_$corner.spef
write_spef $spef
check_written $spef
read_spef $spef

# Report how many drivers the extraction left without parasitics. A driver whose net has no load needs none;
# a driver with loads and no parasitics, or with some loads unreached (an open net), fails the views.
tee -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  flow_fail "views: cannot read the parasitic annotation report:\n$annotation"
}
lassign [classify_unannotated $annotation] counts others
puts "views: $unannotated drivers without parasitics at the $corner corner, [dict get $counts no_load] of them with\
  no load; [dict get $counts tie] tie cells and [dict get $counts other] other drivers with loads, [dict get $counts partial]\
  drivers partly annotated"
if {[dict get $counts tie] + [dict get $counts other] + [dict get $counts partial]} {
  flow_fail "views: drivers with loads lack parasitics at the $corner corner:\n[join [lrange $others 0 19] \n]"
}

# Write the timing view and check its corner
set liberty $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
check_written $liberty
set stream [open $liberty]
set text [read $stream]
close $stream
set voltage [dict get {slow 1.60 typical 1.80 fast 1.95} $corner]
if {![regexp "cell\\s*\\(\\s*\"?$design\"?\\s*\\)" $text] || ![regexp "nom_voltage\\s*:\\s*$voltage" $text]} {
  flow_fail "views: $liberty has no cell $design at $voltage V"
}

if {$corner ne "slow"} {
  puts "views: wrote the $corner views into $views"
  exit
}

# Write the netlists, without fill and decap, and with supplies and every cell for LVS
set netlist $views/$design.v
write_verilog -remove_cells [concat $::tech(fill_cells) $::tech(decap_cells)] $netlist
check_written $netlist
set netlist $views/${design}_pg.v
write_verilog -include_pwr_gnd $netlist
check_written $netlist

# Copy the GDS streamed from this database
set gds $build/final.gds
if {![file readable $gds]} {
  flow_fail "views: missing $gds"
}
if {[file mtime $gds] < [file mtime $build/final.odb]} {
  flow_fail "views: $gds is older than final.odb"
}
file copy -force $gds $views/$design.gds
check_written $views/$design.gds

# Read the antenna areas of every cell and SRAM pin from the LEFs the flow reads
set antenna [dict create]
foreach lef [concat [list $::tech(cell_lef)] [lmap key [lsort [array names ::tech sram_lef,*]] {set ::tech($key)}]] {
  set stream [open $lef]
  set master ""
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([0-9.eE+-]+)(\s+LAYER\s+\S+)?\s*;} $line -> kind value]} {
      if {$master eq "" || $pin eq ""} {
        flow_fail "views: $lef has '$line' outside a pin"
      }
      dict set antenna $master $pin $kind $value
    }
  }
  close $stream
}

# Sum the gate and diffusion areas on each port's net
set block [ord::get_db_block]
set port_antenna [dict create]
set unloaded {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set gate 0.0
  set diff 0.0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $antenna [$master getName] $pin ANTENNAGATEAREA]} {
        set gate [expr {$gate + [dict get $antenna [$master getName] $pin ANTENNAGATEAREA]}]
      }
      if {[dict exists $antenna [$master getName] $pin ANTENNADIFFAREA]} {
        set diff [expr {$diff + [dict get $antenna [$master getName] $pin ANTENNADIFFAREA]}]
      }
    }
  }
  dict set port_antenna [$bterm getName] [list $gate $diff [$bterm getIoType]]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    lappend unloaded [$bterm getName]
  }
}
if {[llength $unloaded]} {
  puts "views: ports that reach no cell and carry no antenna area: [lsort -dictionary $unloaded]"
}

# Check that met5 holds the supply straps alone, since the abstract leaves it free
set top_layer [lindex $::tech(grid_layers) end]
if {$top_layer in [list $::tech(max_signal_layer) $::tech(max_clock_layer)]} {
  flow_fail "views: signals may use $top_layer, which the abstract leaves free"
}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getName] in {VDD VSS}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $top_layer} {
        flow_fail "views: net [$net getName] has a special wire on $top_layer"
      }
    }
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $top_layer} {
      flow_fail "views: cell [$master getName] has shapes on $top_layer"
    }
  }
}

# Collect the supply wires on the grid layers, ring and straps, as the pins the chip grid lands on
set supply_ports [dict create]
set dbu [$block getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    flow_fail "views: no supply net $net_name"
  }
  set ports {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni $::tech(grid_layers)} continue
      lappend ports [format "    PORT\n      LAYER %s ;\n        RECT  %.3f %.3f %.3f %.3f ;\n    END" $layer \
        [expr {double([$sbox xMin]) / $dbu}] [expr {double([$sbox yMin]) / $dbu}] \
        [expr {double([$sbox xMax]) / $dbu}] [expr {double([$sbox yMax]) / $dbu}]]
    }
  }
  dict set supply_ports $net_name $ports
}

# Write the abstract, then add antenna areas, replace the supply pins by every met4 and met5 supply wire, and
# free met5, which holds only supply straps, so that the chip grid can run over the block.
set abstract $scratch/${design}_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
check_written $abstract
set stream [open $abstract]
set lines [split [read $stream] \n]
close $stream
set output {}
set pin ""
set section ""
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    set section pin
    if {$pin in {VDD VSS}} {
      lappend output $line "    DIRECTION INOUT ;" "    USE [expr {$pin eq "VDD" ? "POWER" : "GROUND"}] ;"
      lappend output {*}[dict get $supply_ports $pin]
      set section supply
    } else {
      lappend output $line
    }
    continue
  }
  if {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} {
    set section ""
    lappend output $line
    continue
  }
  if {$section eq "supply"} continue
  if {$section eq "pin" && [regexp {^    USE SIGNAL ;} $line]} {
    lappend output $line
    if {![dict exists $port_antenna $pin]} {
      flow_fail "views: the abstract has a pin $pin that the block does not"
    }
    lassign [dict get $port_antenna $pin] gate diff
    if {$gate > 0} {
      lappend output [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
    if {$diff > 0} {
      lappend output [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
    continue
  }
  if {[regexp {^  OBS} $line]} {
    set section obs
  } elseif {$section in {obs obs_skip} && [regexp {^    LAYER (\S+)} $line -> layer]} {
    set section [expr {$layer eq $top_layer ? "obs_skip" : "obs"}]
  } elseif {$section eq "obs_skip" && [regexp {^  END} $line]} {
    set section ""
  }
  if {$section eq "obs_skip"} continue
  lappend output $line
}
set lef $views/$design.lef
set stream [open $lef w]
puts -nonewline $stream [join $output \n]
close $stream
check_written $lef

# Check the abstract: antenna data on every signal pin, supply pins on met4 and met5, met1 to met4 obstructed
set stream [open $lef]
set text [read $stream]
close $stream
set problems {}
dict for {name figures} $port_antenna {
  lassign $figures gate diff direction
  set pattern "\n  PIN [string map {[ \\[ ] \\]} $name]\n(.*?)\n  END "
  if {![regexp $pattern $text -> body]} {
    lappend problems "no pin $name"
  } elseif {$name in $unloaded} {
  } elseif {$direction eq "INPUT" && ![regexp {ANTENNAGATEAREA} $body]} {
    lappend problems "input $name has no ANTENNAGATEAREA"
  } elseif {$direction eq "OUTPUT" && ![regexp {ANTENNADIFFAREA} $body]} {
    lappend problems "output $name has no ANTENNADIFFAREA"
  }
}
foreach name {VDD VSS} {
  foreach layer $::tech(grid_layers) {
    if {![regexp "\n  PIN $name\n(?:(?!\n  END $name\n).)*LAYER $layer ;" $text]} {
      lappend problems "$name has no $layer port"
    }
  }
}
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
  lappend problems "no obstruction section"
} else {
  foreach layer {met1 met2 met3 met4} {
    if {![regexp "LAYER $layer ;" $obstructions]} {
      lappend problems "no $layer obstruction"
    }
  }
  if {[regexp "LAYER $top_layer ;" $obstructions]} {
    lappend problems "$top_layer is still obstructed"
  }
}
if {[llength $problems]} {
  flow_fail "views: $lef fails [llength $problems] checks:\n[join [lrange $problems 0 19] \n]"
}
puts "views: $lef has antenna areas on [dict size $port_antenna] signal pins,\
  [llength [dict get $supply_ports VDD]] VDD and [llength [dict get $supply_ports VSS]] VSS ports"

# Write the SDC of each mode, as signed off, with the driving cells
foreach sdc_mode {func shift} {
  set ::env(VIEW_SDC_MODE) $sdc_mode
  if {[catch {exec [flow_env OPENROAD openroad] -no_init -threads [flow_env THREADS 2] -exit [info script] \
      >@ stdout 2>@ stderr} message]} {
    flow_fail "views: the $sdc_mode SDC session failed: $message"
  }
  check_written $views/${design}_$sdc_mode.sdc
}
unset ::env(VIEW_SDC_MODE)
puts "views: wrote the $corner views and the corner-free views into $views"
