# capture constraints with every scan clock high for HIGH_TIME ns in place of 9, as SDC

set capture [file join [file dirname [info script]] ../../constraints/capture.sdc]
set stream [open $capture]
set lines [split [read -nonewline $stream] "\n"]
close $stream

set clocks 0
set out [open $::env(SDC) w]
foreach line $lines {
  if {[regexp {^(create_clock -name scan_clk\d .*-waveform \{)([0-9.]+) [0-9.]+(\}.*)$} $line -> head rise tail]} {
    set line "$head$rise [expr {$rise + $::env(HIGH_TIME)}]$tail"
    incr clocks
  }
  puts $out $line
}
close $out

if {$clocks != 4} {
  error "$capture: $clocks scan clocks, not 4"
}
