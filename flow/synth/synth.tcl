# CTM synthesis

package require json

proc fail {message} {
    puts stderr "synth: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set root [file normalize [file dirname [info script]]/../..]
set out [file normalize [setting SYNTH_OUT $root/build/ctm]]
set setup [file normalize [setting TECH_SETUP $root/build/tech/setup.tcl]]
set delay [setting SYNTH_DELAY_PS 7500]
if {![file readable $setup]} { fail "no technology set-up at $setup (make build/tech/setup.tcl)" }
source $setup
file mkdir $out/reports
set top ctm_top

# RTL file list, from SYNTH_FILES, design.json or rtl/*.sv in that order
set includes {}
set defines {}
if {[info exists env(SYNTH_FILES)]} {
    set files $env(SYNTH_FILES)
} elseif {[file exists $root/design.json]} {
    set channel [open $root/design.json r]
    set design [json::json2dict [read $channel]]
    close $channel
    if {![dict exists $design files] || ![llength [dict get $design files]]} { fail "design.json lists no files" }
    if {[dict exists $design top] && [dict get $design top] ne $top} { fail "design.json names top [dict get $design top]" }
    set files {}
    foreach file [dict get $design files] { lappend files [file join $root $file] }
    if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
        foreach folder [dict get $design inc] { lappend includes [file join $root $folder] }
    }
    if {[dict exists $design defines] && [dict get $design defines] ne "null"} { set defines [dict get $design defines] }
} else {
    set files [lsort [glob -nocomplain $root/rtl/*.sv]]
}
if {![llength $files]} { fail "no RTL files" }
foreach file $files {
    if {![file readable $file]} { fail "cannot read $file" }
}
puts "synth: [llength $files] RTL files -> $out"

# Expand the dont_use patterns against the slow Liberty
set liberty $::tech(lib,slow)
set channel [open $liberty r]
set cells [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read $channel]]
close $channel
set dont_use {}
foreach {match cell} $cells {
    foreach pattern $::tech(synth_dont_use) {
        if {[string match $pattern $cell]} { lappend dont_use -dont_use $cell; break }
    }
}
puts "synth: [expr {[llength $dont_use] / 2}] cells kept out of mapping"

# Read cells, SRAM views and RTL
yosys read_liberty -lib $liberty
foreach macro $::tech(sram_macros) { yosys read_liberty -lib $::tech(sram_lib,$macro) }
set slang [list --top $top --threads 1 --keep-hierarchy]
foreach folder $includes { lappend slang -I $folder }
foreach define $defines { lappend slang -D $define }
if {[info exists env(NSLOT)] && $env(NSLOT) ne ""} { lappend slang -G NSLOT=$env(NSLOT) }
yosys read_slang {*}$slang {*}$files
yosys hierarchy -check -top $top

# Keep each unit below the top as its own module until the cells are counted
yosys setattr -mod -set keep_hierarchy 1 $top/c:* %M A:blackbox %d
yosys synth -top $top -flatten -booth -noabc
yosys opt_clean -purge

# Name flip-flops after the registers they hold
yosys splitnets
yosys rename -wire {t:$_*DFF*}
yosys dfflibmap -liberty $liberty {*}$dont_use
yosys opt

# Map for delay at the slow corner, without the buffers ABC would add
set script $out/abc.script
set channel [open $script w]
puts $channel [join {
    strash dch\ -f {&get -n} &st &syn2 {&if -g} &st &synch2 {&nf {D}} &put {upsize {D}} {dnsize {D}} {stime -p}
} \n]
close $channel
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_1\nset_load 0.005"
close $channel
yosys abc -D $delay -liberty $liberty -script $script -constr $constraints {*}$dont_use
yosys opt_clean -purge

# Replace the buffers that ABC puts between shared outputs by plain connections
set map $out/buffers.v
set channel [open $map w]
foreach size {1 2 4 6 8 12 16} {
    puts $channel "module sky130_fd_sc_hd__buf_$size (input A, output X);\n  assign X = A;\nendmodule"
}
close $channel
yosys techmap -map $map t:sky130_fd_sc_hd__buf_* {n:$abc$*} %i
yosys opt_clean -purge

# Tie constants and isolate feedthroughs
yosys setundef -zero
yosys hilomap -hicell {*}$::tech(tie_hi) -locell {*}$::tech(tie_lo)
yosys insbuf -buf $::tech(port_buffer) A X
yosys opt_clean -purge
yosys check -assert

# Count cells per unit
yosys tee -q -o $out/reports/synth_units.json stat -json -liberty $liberty
set channel [open $out/reports/synth_units.json r]
set stat [json::json2dict [read $channel]]
close $channel
set modules {}
dict for {name data} [dict get $stat modules] { dict set modules [string trimleft $name \\] $data }
proc own_cells {modules name} {
    set count 0
    dict for {type number} [dict get $modules $name num_cells_by_type] {
        if {![dict exists $modules $type]} { incr count $number }
    }
    return $count
}
proc own_flops {modules name} {
    set count 0
    dict for {type number} [dict get $modules $name num_cells_by_type] {
        if {[regexp {__(s?df|edf)} $type]} { incr count $number }
    }
    return $count
}
proc own_macros {modules name} {
    set count 0
    dict for {type number} [dict get $modules $name num_cells_by_type] {
        if {[string match *sky130_sram_* $type]} { incr count $number }
    }
    return $count
}
set report [list "# Generated by flow/synth/synth.tcl. Cells at ss_100C_1v60, ties and buffers included, SRAM macros counted apart." ""]
lappend report [format "%-44s %9s %9s %9s %9s" unit instances cells flops macros]
set total 0
set total_flops 0
set total_macros 0
set top_key $top
if {![dict exists $modules $top_key]} { fail "no module $top in the statistics" }
dict for {type number} [dict get $modules $top_key num_cells_by_type] {
    if {![dict exists $modules $type]} continue
    set cells [expr {[own_cells $modules $type] - [own_macros $modules $type]}]
    set flops [own_flops $modules $type]
    set macros [own_macros $modules $type]
    lappend report [format "%-44s %9d %9d %9d %9d" [regsub {\$.*\.} $type { }] $number \
        [expr {$number * $cells}] [expr {$number * $flops}] [expr {$number * $macros}]]
    incr total [expr {$number * $cells}]
    incr total_flops [expr {$number * $flops}]
    incr total_macros [expr {$number * $macros}]
}
set cells [expr {[own_cells $modules $top_key] - [own_macros $modules $top_key]}]
lappend report [format "%-44s %9d %9d %9d %9d" "$top (own)" 1 $cells [own_flops $modules $top_key] [own_macros $modules $top_key]]
incr total $cells
incr total_flops [own_flops $modules $top_key]
incr total_macros [own_macros $modules $top_key]
lappend report [format "%-44s %9s %9d %9d %9d" "total by unit" "" $total $total_flops $total_macros]

# Flatten and write
yosys setattr -mod -unset keep_hierarchy *
yosys flatten
yosys opt_clean -purge
yosys tee -q -o $out/reports/synth_stat.txt stat -liberty $liberty
yosys write_verilog -noattr -noexpr -nohex -nodec $out/synth.v.tmp
file rename -force $out/synth.v.tmp $out/synth.v
set channel [open $out/reports/synth_stat.txt r]
set flat [read $channel]
close $channel
if {![regexp {\n\s*(\d+)\s+[0-9.E+-]*\s*cells\n} $flat -> flat_cells]} { fail "unparsed cell count in synth_stat.txt" }
lappend report [format "%-44s %9s %9d" "total after flattening" "" [expr {$flat_cells - $total_macros}]]
set channel [open $out/reports/synth_cells.txt w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
puts "synth: wrote $out/synth.v"
