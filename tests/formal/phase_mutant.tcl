# Canceller with probes on the phase multiplexer

# Read the canceller as the mutants check reads the RTL
yosys read_slang --top canceller --single-unit --compat vcs --ignore-timing --ignore-assertions --unroll-limit 100000 \
  dfe_booth_encode.sv dfe_csa_tree.sv dfe_prefix_add.sv dfe_cmac.sv canceller.sv
yosys setattr -unset keep_hierarchy -unset keep
yosys setattr -mod -unset keep_hierarchy -unset keep
yosys proc
yosys flatten
yosys chformal -remove
yosys delete t:\$print t:\$scopeinfo
yosys opt_expr -mux_undef -mux_bool
yosys opt_clean
yosys opt_reduce -fine
yosys wreduce
yosys opt_expr -mux_undef -mux_bool
yosys opt_clean
yosys wreduce
yosys opt_clean

# Find the case multiplexer that feeds phase_q through the running select
yosys select -write phase_mux.txt t:\$pmux w:phase_q %ci5 %i
set file [open phase_mux.txt]
set found [split [string trim [read $file]] "\n"]
close $file
if {[llength $found] != 1} {
  error "expected one case multiplexer before phase_q, found [llength $found]: $found"
}
set cell [lindex [split [lindex $found 0] /] 1]
set text [yosys tee -q -s result.string dump c:$cell]
puts "phase multiplexer: $cell"

# Convert an RTLIL signal of the dump into the comma list that connect reads
proc signal_list {rtlil} {
  set rtlil [string trim $rtlil]
  if {[string index $rtlil 0] eq "\{"} {
    set rtlil [string trim [string range $rtlil 1 end-1]]
  }
  regsub -all { \[} $rtlil {[} rtlil
  set parts {}
  foreach part [split $rtlil " "] {
    if {$part eq ""} continue
    if {[regexp {^([0-9]+)'([01xz]+)$} $part -> width bits]} {
      set part "${width}'b${bits}"
    }
    lappend parts $part
  }
  return [join $parts ,]
}

# Probe the select and the default input of the multiplexer
foreach {pin probe} {S probe_select A probe_default} {
  if {![regexp "connect \\\\$pin (\[^\n\]+)" $text -> signal]} {
    error "no pin $pin on $cell"
  }
  set width [expr {$pin eq "S" ? "S_WIDTH" : "WIDTH"}]
  regexp "parameter \\\\$width (\[0-9\]+)" $text -> bits
  puts "$probe: $pin = $signal ($bits bits)"
  yosys add -output $probe $bits canceller
  yosys cd canceller
  yosys connect -set $probe [signal_list $signal]
  yosys cd
}
