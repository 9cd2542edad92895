# routing gate of an ECO round. A marker that the router reports after the round's routing is the round's own
# violation unless the start has the same marker: the same type between the same sources, with the same box on the
# same layer, as the router's checker reports them on the start database before the round changes it
# (flow/scripts/start_markers.tcl). A marker that cannot be read counts as the round's own.

# the markers of a router report (detailed_route -output_drc or drt::check_drc), one text each
proc eco_gate_markers {text} {
  lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end
}

# type, sorted sources, box and layer of one marker, or {} when the marker does not have all four
proc eco_gate_key {marker} {
  set lines [split $marker \n]
  set type [string trim [lindex $lines 0]]
  if {$type eq "" || ![regexp {srcs:([^\n]*)} $marker -> sources]
      || ![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*on Layer\s+(\S+)} \
        $marker -> west south east north layer]} {
    return {}
  }
  list $type [lsort [string trim $sources]] $west $south $east $north $layer
}

proc eco_gate_read {file} {
  if {![file exists $file]} {
    error "eco gate: no marker report $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# the keys of the start's markers; a marker of the start that cannot be read stops the round, since it could not
# be matched
proc eco_gate_start {file} {
  set keys [dict create]
  foreach marker [eco_gate_markers [eco_gate_read $file]] {
    set key [eco_gate_key $marker]
    if {$key eq {}} {
      error "eco gate: unreadable marker in $file:[string map [list \n { }] $marker]"
    }
    dict set keys $key 1
  }
  return $keys
}

# the round's markers against the start's: a list of the round's own markers and a list of the start's
proc eco_gate_judge {round_text start_keys} {
  set own {}
  set inherited {}
  foreach marker [eco_gate_markers $round_text] {
    set key [eco_gate_key $marker]
    if {$key ne {} && [dict exists $start_keys $key]} {
      lappend inherited $marker
    } else {
      lappend own $marker
    }
  }
  list $own $inherited
}
