# an output's capacitance limit in the slow library, or an empty string where it gives none
proc cap_limit {master pin} {
  global cap_limits
  if {[info exists cap_limits($master/$pin)]} {
    return $cap_limits($master/$pin)
  }
  set limit ""
  foreach file [library_files [dict get $::corner_tags slow]] {
    set stream [open $file rb]
    set text [read $stream]
    close $stream
    if {[string match *.gz $file]} {
      set text [zlib gunzip $text]
    }
    set start [string first "cell ($master)" $text]
    if {$start < 0} {
      continue
    }
    set end [string first "cell (" $text [expr {$start + 1}]]
    set cell [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    set pin_start [string first "pin ($pin)" $cell]
    if {$pin_start >= 0} {
      regexp -start $pin_start {max_capacitance : ([0-9.]+)} $cell match limit
    }
    break
  }
  set cap_limits($master/$pin) $limit
  return $limit
}
