# The least and the greatest latency of each clock at its registers, by
# clock and edge, from OpenSTA's report_clock_latency, with the internal
# latency of hardened blocks (their clock tree path arcs) included:
# {clock {rise {min max} fall {min max}} ...} in the report's unit. A line
# of the report that is not understood, an inverted path or a report
# without a clock stops the caller.
proc clock_latencies {} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 5
  set text [sta::redirect_string_end]
  set number {-?[0-9]+(?:\.[0-9]+)?}
  set figures {}
  set clock ""
  set edge ""
  foreach line [split $text "\n"] {
    if { [regexp {^Clock (\S+)$} $line -> clock] } {
      set edge ""
    } elseif { [regexp {^(rise|fall) -> (rise|fall)$} $line -> from to] } {
      if { $from ne $to } {
        error "clock_latencies: clock $clock has an inverted path ($line)"
      }
      set edge $from
    } elseif { [regexp "^\\s*($number)\\s+($number) latency\$" $line -> min max] } {
      if { $clock eq "" || $edge eq "" } {
        error "clock_latencies: a latency line outside a clock and edge: $line"
      }
      dict set figures $clock $edge [list $min $max]
    } elseif { ![regexp "^\\s*\$|^\\s*min\\s+max\$|^-+\$|^\\s*($number\\s+)+(source latency|internal clock latency|skew|network latency \\S+)\$" $line] } {
      error "clock_latencies: a line of report_clock_latency is not understood: $line"
    }
  }
  if { ![dict size $figures] } {
    error "clock_latencies: report_clock_latency gave no clock"
  }
  return $figures
}
