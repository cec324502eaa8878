# sky130hd technology set-up

proc fail {message} {
    puts stderr "make_tech: $message"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

if {[llength $argv] != 1} { fail "usage: make_tech.tcl OUTPUT_DIR" }
set out [file normalize [lindex $argv 0]]
if {![info exists env(PDK_ROOT)]} { fail "PDK_ROOT is not set" }
set kit $env(PDK_ROOT)/sky130A
set cells $kit/libs.ref/sky130_fd_sc_hd
set srams $kit/libs.ref/sky130_sram_macros
file mkdir $out/sram
puts "make_tech: kit $kit -> $out"

# Kit files
set tech(site) unithd
set tech(tech_lef) $cells/techlef/sky130_fd_sc_hd__nom.tlef
set tech(cell_lef) $cells/lef/sky130_fd_sc_hd.lef
set tech(cell_gds) $cells/gds/sky130_fd_sc_hd.gds
set tech(cell_verilog) $cells/verilog/sky130_fd_sc_hd.v
set tech(corner,slow) ss_100C_1v60
set tech(corner,typical) tt_025C_1v80
set tech(corner,fast) ff_n40C_1v95
foreach role {slow typical fast} {
    set tech(lib,$role) $cells/lib/sky130_fd_sc_hd__$tech(corner,$role).lib
}
foreach key [array names tech] {
    if {$key ni {site corner,slow corner,typical corner,fast} && ![file readable $tech($key)]} {
        fail "missing kit file $tech($key)"
    }
}

# Cell LEF whose diode pin has no gate area. The kit's LEF gives sky130_fd_sc_hd__diode_2's DIODE pin an
# ANTENNAGATEAREA equal to its diffusion area, though the cell has no gate: check_antennas and repair_antennas
# then divide a wire's side area by that area too, so that each diode lowers the ratio as well as raising the
# limit, and a net that breaks the rule in the GDS passes. The copy keeps the pin's ANTENNADIFFAREA.
set text [read_file $tech(cell_lef)]
set start [string first "\nMACRO sky130_fd_sc_hd__diode_2\n" $text]
set end [string first "\nEND sky130_fd_sc_hd__diode_2\n" $text]
if {$start < 0 || $end < $start} { fail "no macro sky130_fd_sc_hd__diode_2 in $tech(cell_lef)" }
set macro [string range $text $start $end]
set count [regsub -all -line {^\s*ANTENNAGATEAREA 0\.434700 ;\n} $macro "" fixed]
if {$count != 1 || [string first ANTENNADIFFAREA $fixed] < 0} {
    fail "sky130_fd_sc_hd__diode_2: expected one ANTENNAGATEAREA 0.434700 and a diffusion area, found $count"
}
file mkdir $out/cells
set tech(cell_lef) $out/cells/sky130_fd_sc_hd.lef
write_file $tech(cell_lef) "[string range $text 0 [expr {$start - 1}]]$fixed[string range $text [expr {$end + 1}] end]"
puts "make_tech: cell LEF without the diode pin's gate area"

# SRAM Liberty without the 0.04 ns limit on address and mask pins
set tech(sram_macros) [list sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8 \
    sky130_sram_1kbyte_1rw1r_8x1024_8]
foreach macro $tech(sram_macros) {
    set text [read_file $srams/lib/${macro}_TT_1p8V_25C.lib]
    set kept {}
    set bus ""
    set removed {}
    foreach line [split $text \n] {
        if {[regexp {^\s*bus\s*\(\s*(\w+)\s*\)} $line -> name]} { set bus $name }
        if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
            if {![regexp {^(addr[01]|wmask0)$} $bus]} { fail "$macro: unexpected 0.04 ns limit in bus '$bus'" }
            lappend removed $bus
            continue
        }
        lappend kept $line
    }
    if {[lsort $removed] ne {addr0 addr1 wmask0}} { fail "$macro: removed limits on '$removed', expected addr0 addr1 wmask0" }
    set tech(sram_lib,$macro) $out/sram/${macro}_TT_1p8V_25C.lib
    write_file $tech(sram_lib,$macro) [join $kept \n]
    puts "make_tech: $macro Liberty, limit removed on [join $removed {, }]"
}

# SRAM LEF with a gate area on every input pin
foreach macro $tech(sram_macros) {
    set text [read_file $srams/lef/$macro.lef]
    if {[string first ANTENNA $text] >= 0} { fail "$macro: kit LEF already has antenna values" }
    set count [regsub -all -line {^(\s*)DIRECTION INPUT ;$} $text "&\n\\1ANTENNAGATEAREA 0.06 ;" text]
    set pins [regexp -all -line {^\s*PIN } $text]
    if {$count == 0} { fail "$macro: no input pin found in the LEF" }
    set tech(sram_lef,$macro) $out/sram/$macro.lef
    write_file $tech(sram_lef,$macro) $text
    set tech(sram_gds,$macro) $srams/gds/$macro.gds
    set tech(sram_verilog,$macro) $srams/verilog/$macro.v
    foreach key {sram_gds sram_verilog} {
        if {![file readable $tech($key,$macro)]} { fail "missing kit file $tech($key,$macro)" }
    }
    puts "make_tech: $macro LEF, gate area on $count of $pins pins"
}

# Cell roles
set prefix sky130_fd_sc_hd__
set tech(tap_cell) ${prefix}tapvpwrvgnd_1
set tech(tap_distance) 14
set tech(endcap) {}
set tech(tie_cell) ${prefix}conb_1
set tech(tie_hi) [list ${prefix}conb_1 HI]
set tech(tie_lo) [list ${prefix}conb_1 LO]
set tech(port_buffer) ${prefix}buf_4
set tech(diode) [list ${prefix}diode_2 DIODE]
set tech(fill_cells) [list ${prefix}fill_8 ${prefix}fill_4 ${prefix}fill_2 ${prefix}fill_1]
set tech(decap_cells) [list ${prefix}decap_12 ${prefix}decap_8 ${prefix}decap_6 ${prefix}decap_4 ${prefix}decap_3]
set tech(clock_cells) {}
foreach size {1 2 4 8 16} { lappend tech(clock_cells) ${prefix}clkbuf_$size ${prefix}clkinv_$size }
set tech(clock_buffers) [list ${prefix}clkbuf_4 ${prefix}clkbuf_8 ${prefix}clkbuf_16]
set tech(clock_root_buffer) ${prefix}clkbuf_16
set tech(clock_gate_cell) ${prefix}sdlclkp_2
set tech(hold_buffers) [list ${prefix}dlygate4sd1_1 ${prefix}dlygate4sd2_1 ${prefix}dlygate4sd3_1 ${prefix}buf_1]

# Cells kept out of every step: the kit's DRC exclusions, probes and low-power cells
set drc_excluded [read_file $kit/libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells]
set tech(dont_use) [list ${prefix}lpflow_* ${prefix}probe_p_8 ${prefix}probec_p_8 ${prefix}macro_sparecell]
foreach cell [string trim $drc_excluded] {
    if {![string match ${prefix}lpflow_* $cell] && $cell ni $tech(dont_use)} { lappend tech(dont_use) $cell }
}

# Cells kept out of synthesis only: clock, delay, scan, latch, tri-state and multi-output cells
set tech(synth_dont_use) [concat $tech(dont_use) \
    ${prefix}clkbuf_* ${prefix}clkinv* ${prefix}clkdlybuf* ${prefix}dlygate* ${prefix}dlymetal* \
    ${prefix}sdf* ${prefix}sedf* ${prefix}edf* ${prefix}*lclkp_* ${prefix}dlr* ${prefix}dlx* \
    ${prefix}ebuf* ${prefix}einv* ${prefix}dfbb* ${prefix}fa_* ${prefix}fah* ${prefix}ha_* ${prefix}bufbuf* ${prefix}bufinv*]

# Layers
set tech(min_signal_layer) met1
set tech(max_signal_layer) met4
set tech(min_clock_layer) met3
set tech(max_clock_layer) met4
set tech(grid_layers) {met4 met5}
set tech(rail_layer) met1
set tech(pin_layer_h) met3
set tech(pin_layer_v) met2

# Routing layers, pitches and via resistances from the technology LEF
set layer ""
set layers {}
foreach line [split [read_file $tech(tech_lef)] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} continue
    if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} { set layer ""; continue }
    if {$layer eq ""} continue
    if {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} { set lef($layer,type) $type }
    if {[regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} { set lef($layer,direction) $direction; lappend layers $layer }
    if {[regexp {^\s*PITCH\s+([0-9.]+)(?:\s+([0-9.]+))?\s*;} $line -> x y]} {
        set lef($layer,pitch) [list $x [expr {$y eq "" ? $x : $y}]]
    }
    if {[regexp {^\s*OFFSET\s+([0-9.]+)(?:\s+([0-9.]+))?\s*;} $line -> x y]} {
        set lef($layer,offset) [list $x [expr {$y eq "" ? $x : $y}]]
    }
    if {[regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> width] && ![info exists lef($layer,width)]} {
        set lef($layer,width) $width
    }
    if {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} { set lef($layer,via_ohms) $ohms }
}
set routing {li1 met1 met2 met3 met4 met5}
foreach name $routing {
    foreach key {direction pitch offset width} {
        if {![info exists lef($name,$key)]} { fail "technology LEF: no $key for $name" }
    }
}
set vias {mcon via via2 via3 via4}
foreach name $vias {
    if {![info exists lef($name,via_ohms)]} { fail "technology LEF: no resistance for $name" }
}

# Wire RC per corner from the kit's OpenRCX rules, for a minimum-width wire between the routing layers below and
# above it, with a neighbour one free track away on each side (both couplings plus the fringe).
proc rcx_tables {path} {
    set tables {}
    set lines [split [read_file $path] \n]
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [string trim [lindex $lines $index]]
        if {![string match "Metal *" $line] || ![string match "DIST count*" [lindex $lines $index+1]]} continue
        set rows {}
        for {set row [expr {$index + 2}]} {![string match "END DIST*" [lindex $lines $row]]} {incr row} {
            if {$row >= [llength $lines]} { fail "$path: table '$line' does not end" }
            lappend rows [string trim [lindex $lines $row]]
        }
        dict set tables $line $rows
        set index $row
    }
    return $tables
}

proc rcx_at {rows distance} {
    set previous ""
    foreach row $rows {
        if {[llength $row] != 4} { fail "unparsed OpenRCX row '$row'" }
        if {$previous ne "" && [lindex $previous 0] <= $distance && $distance <= [lindex $row 0]} {
            set share [expr {($distance - [lindex $previous 0]) / ([lindex $row 0] - [lindex $previous 0])}]
            set result {}
            foreach a $previous b $row { lappend result [expr {$a + $share * ($b - $a)}] }
            return $result
        }
        set previous $row
    }
    fail "OpenRCX table does not reach a spacing of $distance um"
}

set rules {slow max typical nom fast min}
foreach {role extreme} $rules {
    set path $kit/libs.tech/openlane/rules.openrcx.sky130A.$extreme.calibre
    set tables [rcx_tables $path]
    foreach name [lrange $routing 1 end] {
        set metal [expr {[lsearch $routing $name] + 1}]
        set key "Metal $metal OVER [expr {$metal - 1}] UNDER [expr {$metal + 1}]"
        if {![dict exists $tables $key]} { set key "Metal $metal OVER [expr {$metal - 1}]" }
        if {![dict exists $tables $key]} { fail "$path: no table '$key'" }
        set pitch [lindex $lef($name,pitch) 0]
        lassign [rcx_at [dict get $tables $key] [expr {2 * $pitch - $lef($name,width)}]] distance coupling fringe resistance
        set tech(rc,$role,$name) [list [format %.4e $resistance] [format %.4e [expr {2 * $coupling + $fringe}]]]
    }
    puts "make_tech: $role RC from [file tail $path]"
}

# Write setup.tcl
set body "# Generated by flow/tech/make_tech.tcl from $kit. Do not edit.\n\n"
append body "array unset ::tech\narray set ::tech {\n"
foreach key [lsort [array names tech]] {
    append body "    [list $key] [list $tech($key)]\n"
}
append body "}\n"

foreach key [lsort [array names tech]] {
    if {[regexp {^(lib|sram_lef|sram_lib|sram_gds|sram_verilog|corner),(.+)$} $key -> group name]} {
        append body "set [list ::tech($group\($name\))] [list $tech($key)]\n"
    }
}

set tracks {}
foreach name $routing {
    lassign $lef($name,pitch) x_pitch y_pitch
    lassign $lef($name,offset) x_offset y_offset
    append tracks "    make_tracks $name -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch\n"
}
set via_rc {}
foreach name $vias {
    append via_rc "        set_layer_rc -via $name -resistance [format %.4e [expr {$lef($name,via_ohms) / 1000.0}]] {*}\$scope\n"
}
append body [string map [list %TRACKS% $tracks %LAYERS% [lrange $routing 1 end] %VIAS% $via_rc] {
proc tech_tracks {} {
%TRACKS%}

# Apply layer and wire RC to each corner named after a role (slow, typical, fast) or a kit corner, or the slow
# values to a session without such corners. A list of role and corner pairs overrides the names.
proc tech_layer_rc {{corners {}}} {
    if {![llength $corners]} {
        foreach scene [sta::scenes] {
            foreach role {slow typical fast} {
                if {$scene eq $role || $scene eq $::tech(corner,$role)} { lappend corners $role $scene }
            }
        }
    }
    if {![llength $corners]} { set corners {slow {}} }
    foreach {role corner} $corners {
        set scope [expr {$corner eq {} ? {} : [list -corner $corner]}]
        puts "tech_layer_rc: $role RC on [expr {$corner eq {} ? {every corner} : "corner $corner"}]"
        foreach layer {%LAYERS%} {
            lassign $::tech(rc,$role,$layer) resistance capacitance
            set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance {*}$scope
        }
%VIAS%        lassign $::tech(rc,$role,met1) h_resistance h_capacitance
        lassign $::tech(rc,$role,met2) v_resistance v_capacitance
        set_wire_rc -signal -h_resistance $h_resistance -h_capacitance $h_capacitance \
            -v_resistance $v_resistance -v_capacitance $v_capacitance {*}$scope
        lassign $::tech(rc,$role,met3) h_resistance h_capacitance
        lassign $::tech(rc,$role,met4) v_resistance v_capacitance
        set_wire_rc -clock -h_resistance $h_resistance -h_capacitance $h_capacitance \
            -v_resistance $v_resistance -v_capacitance $v_capacitance {*}$scope
    }
}
}]
write_file $out/setup.tcl $body
puts "make_tech: wrote $out/setup.tcl"
