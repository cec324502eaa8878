# CTM synthesis

package require json

proc fail {message} {
    puts stderr "synth: $message"
    exit 1
}

proc selected {pattern file} {
    yosys tee -q -o $file select -list {*}$pattern
    set channel [open $file r]
    set pairs {}
    foreach line [split [string trim [read $channel]] \n] {
        if {$line eq ""} continue
        set split [string first / $line]
        if {$split < 1} { fail "unparsed line in $file: $line" }
        lappend pairs [string range $line 0 [expr {$split - 1}]] [string range $line [expr {$split + 1}] end]
    }
    close $channel
    return $pairs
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

# RTL file list and top, from SYNTH_FILES and SYNTH_TOP, the block's design description (DESIGN, by default
# design.json) or rtl/*.sv in that order
set includes {}
set defines {}
set top [setting SYNTH_TOP ctm_top]
set description [file join $root [setting DESIGN design.json]]
if {[info exists env(SYNTH_FILES)]} {
    set files $env(SYNTH_FILES)
} elseif {[file exists $description]} {
    set channel [open $description r]
    set design [json::json2dict [read $channel]]
    close $channel
    if {![dict exists $design files] || ![llength [dict get $design files]]} { fail "$description lists no files" }
    if {![dict exists $design top] || [dict get $design top] eq "null"} { fail "$description names no top" }
    set top [dict get $design top]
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

# Keep each unit below the top as its own module until the cells are counted. A top that only wraps one
# instance (ctm8_top sets the core's slot count) is passed through: the units are the ones below the core.
set units_of $top
while 1 {
    set children [selected $units_of/c:* $out/children.txt]
    if {[llength $children] != 2} break
    set instance [lindex $children 1]
    yosys tee -q -o $out/children_type.txt select -list-mod $units_of/c:$instance %M
    set channel [open $out/children_type.txt r]
    set type [string trim [read $channel]]
    close $channel
    if {$type eq "" || [llength [split $type \n]] != 1} { fail "unparsed module of $units_of/$instance: $type" }
    puts "synth: $units_of wraps $instance of $type; units are counted below it"
    set units_of $type
}
yosys setattr -mod -set keep_hierarchy 1 $units_of/c:* %M A:blackbox %d

# Record the declared shape of every unpacked array, which the memory passes may later widen.
# Keep the shapes out of the design, because even an added attribute changes what ABC maps.
yosys select m:*
yosys write_rtlil -selected $out/arrays.il
yosys select -clear
set declared [dict create]
set module ""
set channel [open $out/arrays.il r]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {[regexp {^module (\S+)$} $line -> module]} {
        set module [string trimleft $module \\]
    } elseif {[string match "memory *" $line]} {
        if {![regexp {^memory((?: [a-z]+ -?[0-9]+)*) (\S+)$} $line -> options name]} { fail "unparsed array in $out/arrays.il: $line" }
        if {![string match {\\*} $name]} continue
        set shape [dict create width 1 offset 0 size 0]
        foreach {key value} $options { dict set shape $key $value }
        dict set declared $module [string range $name 1 end] $shape
    }
}
close $channel

yosys synth -top $top -flatten -booth -noabc -run begin:fine

# Find the arrays whose words the memory passes widened
set arrays [dict create]
set widened [dict create]
set total 0
set count 0
foreach {module cell} [selected {t:$mem_v2} $out/memories.txt] {
    set name [rtlil::get_param -string $module $cell MEMID]
    if {![string match {\\*} $name]} continue
    set name [string range $name 1 end]
    set shape {}
    if {[dict exists $declared $module $name]} {
        set shape [dict get $declared $module $name]
    } else {
        # Find an array of a submodule flattened into this one, named by its instance path
        set path [string range $module [expr {[string first \$ $module] + 1}] end].
        dict for {source names} $declared {
            set instance [string range $source [expr {[string first \$ $source] + 1}] end]
            if {[string first $path $instance] != 0} continue
            set prefix [string range $instance [string length $path] end].
            if {[string first $prefix $name] == 0 && [dict exists $names [string range $name [string length $prefix] end]]} {
                set shape [dict get $names [string range $name [string length $prefix] end]]
            }
        }
    }
    if {$shape eq ""} { fail "no declared shape for array $name in $module" }
    dict set arrays $module $name $shape
    incr total
    set width [rtlil::get_param -int $module $cell WIDTH]
    set factor [expr {$width / [dict get $shape width]}]
    if {$factor < 1 || $factor * [dict get $shape width] != $width} {
        fail "array $name in $module has $width-bit words, not a multiple of its [dict get $shape width]-bit elements"
    }
    if {$factor > 1} {
        dict set widened $module $name [dict replace $shape factor $factor]
        incr count
    }
}
puts "synth: $total arrays, $count of them widened"

yosys synth -top $top -flatten -booth -noabc -run fine:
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

# Name the registers of widened arrays by element first and bit second, as the RTL declares them.
# Rename only after mapping, because any change to the design ahead of ABC can change its result.
set renames [dict create]
foreach {module wire} [selected w:* $out/wires.txt] {
    if {![regexp {^(.+)\[(-?[0-9]+)\]\[([0-9]+)\]$} $wire -> name word bit]} continue
    if {![dict exists $widened $module $name]} continue
    set shape [dict get $widened $module $name]
    set width [dict get $shape width]
    set offset [dict get $shape offset]
    set element [expr {$word * [dict get $shape factor] + $bit / $width}]
    if {$bit >= $width * [dict get $shape factor] || $element < $offset || $element >= $offset + [dict get $shape size]} {
        fail "register $wire in $module lies outside array $name"
    }
    set target $name\[$element\]
    if {$width > 1} { append target \[[expr {$bit % $width}]\] }
    dict set renames $module $wire $target
}

# Find the flip-flop that each of these registers is named after
set flops [dict create]
foreach {module cell} [selected c:* $out/cells.txt] {
    if {[regexp {^(.+)(\$[^$]*)$} $cell -> wire suffix] && [dict exists $renames $module $wire]} {
        dict set flops $module $wire $suffix
    }
}

# Rename through temporary names because a new name can still belong to another word
set count 0
dict for {module pairs} $renames {
    yosys cd $module
    set index 0
    dict for {wire target} $pairs {
        incr index
        if {![dict exists $flops $module $wire]} { fail "no flip-flop named after register $wire in $module" }
        set suffix [dict get $flops $module $wire]
        yosys rename $wire \$array_bit_$index
        yosys rename $wire$suffix \$array_flop_$index
    }
    set index 0
    dict for {wire target} $pairs {
        incr index
        yosys rename \$array_bit_$index $target
        yosys rename \$array_flop_$index $target[dict get $flops $module $wire]
    }
    yosys cd ..
    incr count $index
}
puts "synth: $count registers of widened arrays renamed"

# Check every array register against its declared shape
set count 0
foreach {module wire} [selected w:* $out/wires.txt] {
    if {[regexp {^(.+)\[(-?[0-9]+)\]\[([0-9]+)\]$} $wire -> name element bit] && [dict exists $arrays $module $name]} {
        set width [dict get $arrays $module $name width]
    } elseif {[regexp {^(.+)\[(-?[0-9]+)\]$} $wire -> name element] && [dict exists $arrays $module $name]} {
        set width [dict get $arrays $module $name width]
        set bit -1
    } else {
        continue
    }
    set offset [dict get $arrays $module $name offset]
    if {($width > 1) != ($bit >= 0) || $bit >= $width || $element < $offset || $element >= $offset + [dict get $arrays $module $name size]} {
        fail "$wire in $module does not fit array $name ([dict get $arrays $module $name size] elements from $offset, $width bits)"
    }
    incr count
}
puts "synth: $count array registers named by element and bit"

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
