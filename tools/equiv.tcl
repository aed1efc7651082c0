lassign $argv level netlist synth_dir out_dir clocks resets
set ref_options [lrange $argv 6 end]
source [file join [file dirname [info script]] libraries.tcl]
set gatesyn [expr {[info exists env(GATESYN)] ? $env(GATESYN) : "gatesyn"}]
set eqcheck [expr {[info exists env(EQCHECK)] ? $env(EQCHECK) : "eqcheck"}]

# the checker refuses paths through links and inputs in its own folder
set work [exec realpath -m $out_dir]/check
file delete -force $work
file mkdir $work/in
file copy $synth_dir/stages $work/in/stages

set libraries [concat [slow_cell_libraries {RVT LVT SLVT}] [list $sram_library]]
set library_words {}
foreach library $libraries {
  lappend library_words --lib $library
}

# reference without the scan outputs, which the RTL ties low
set handle [open $synth_dir/files.f]
set files [split [string trim [read $handle]] "\n"]
close $handle
exec {*}$gatesyn ref --top $level {*}$library_words {*}$ref_options --remove-port scan_out \
  --findings $work/ref.found -o $work/in/ref.v {*}$files >@ stdout 2>@ stderr

# where the RTL leaves a value open (x, out-of-range reads, full or parallel cases), the netlist may take any
set golden_x free
set handle [open $work/ref.found]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+)} $line -> kind] && $kind in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $handle

# netlist copy without the scan outputs
set handle [open $netlist]
set text [read $handle]
close $handle
set header_end [string first ";" $text [string first "module $level" $text]]
set header [string range $text 0 $header_end]
regsub {,\s*scan_out\M} $header "" header
set body [string range $text $header_end+1 end]
if {![regsub {output\s+((\[[^\]]*\]\s*)?)scan_out\s*;} $body {wire \1scan_out;} body]} {
  puts stderr "equiv: no scan_out port in $netlist"
  exit 5
}
set handle [open $work/in/netlist.v w]
puts -nonewline $handle $header$body
close $handle

# job
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"
puts $job "ignored_cells: \['TAPCELL*', 'FILLER*', 'DECAP*'\]"
puts $job "coarse_cells: true"
puts $job "golden_x: $golden_x"
puts $job "mode: replace"
puts $job "clock: \[[join [lmap clock $clocks {string cat ' $clock '}] {, }]\]"
if {[llength $clocks] > 1} {
  puts $job "control_rule: off"
}
if {[llength $resets]} {
  puts $job "reset: {[join [lmap reset $resets {string cat $reset ": 0"}] {, }]}"
  puts $job "reset_cycles: 4"
  puts $job "unset_registers: chosen_after_reset"
}
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "budget_wall_s: 3600"
puts $job "threads: 3"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# only exit 0 is a full proof, every other verdict fails the step
cd $work
set status [catch {exec {*}$eqcheck --config job.yaml >@ stdout 2>@ stderr} result options]
if {$status} {
  set code [lindex [dict get $options -errorcode] end]
  if {![string is integer -strict $code]} {
    set code 5
  }
  puts stderr "equiv: $level netlist not proved equal to the RTL (exit $code)"
  exit $code
}
puts "equiv: $level netlist proved equal to the RTL"
