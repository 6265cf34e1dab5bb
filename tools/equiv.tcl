# Equivalence job

lassign $argv work_dir top netlist stages
set rtl_files [lrange $argv 4 end]
set threads $::env(THREADS)

# eqcheck refuses a path through a link and inputs in its own folder, so the job runs in the
# real folder with its inputs one level below.
file mkdir $work_dir/in
set work_dir [file normalize [file join [pwd] $work_dir]]
set work_dir [exec realpath $work_dir]
set libs [concat $::env(SS_LIB_FILES) $::env(MACRO_LIB_FILES)]

# Write the reference without the scan outputs
puts "equiv: writing the reference from the RTL"
set lib_words {}
foreach lib $libs {
  lappend lib_words --lib $lib
}
exec gatesyn ref --top $top {*}$lib_words --remove-port scan_out --threads $threads \
  --findings $work_dir/in/findings.txt -o $work_dir/in/ref.v {*}$rtl_files 2>@stderr

# Copy the netlist without the scan outputs
# The chain ends stay on their nets, which become plain wires.
puts "equiv: copying the netlist without scan_out"
set source [open $netlist]
set text [read $source]
close $source
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
if {![regsub {,\s*scan_out\s*\)} $header ")" header]} {
  regsub {\mscan_out\s*,\s*} $header "" header
}
set text $header[string range $text $header_end+1 end]
regsub {\moutput\s+\[15:0\]\s+scan_out\s*;} $text {wire [15:0] scan_out;} text
if {[regexp {\mscan_out\M} $header] || ![regexp {wire \[15:0\] scan_out;} $text]} {
  error "could not take scan_out off $netlist"
}
set copy [open $work_dir/in/net.v w]
puts -nonewline $copy $text
close $copy

# Read the findings
# Unknown values in the RTL need dont_care, so that an X may match either value.
set golden_x free
set findings [open $work_dir/in/findings.txt]
foreach line [split [read $findings] "\n"] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $findings

# Write the job
# scan_en is held at 0, where the scan flip-flops take D. With three asynchronous clocks the
# control rule is off, so glitches and crossings are left to the crossing check.
set stage_dir [exec realpath $stages]
set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: $top"
puts $job "verilog_design2_top: $top"
puts $job "liberty_files: \['[join $libs {', '}]'\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[lclk, mclk, hclk\]"
puts $job "constants: {scan_en: 0}"
puts $job "control_rule: off"
puts $job "hints: \['$stage_dir'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 1800"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
puts "equiv: job written to $work_dir/job.yaml (golden_x $golden_x)"
