set corner $::env(HIZ_CORNER)
set mode $::env(HIZ_MODE)
set sdc_file $::env(HIZ_SDC)

# the kit's libraries warn of timing groups on output ports
suppress_msg 1212

# one corner a session, since with several loaded a generated clock mixes their latencies
# the top's flow lists the slice's timing view, which must not stand in for its netlist here
set libraries {}
foreach library $::env([string toupper $corner]_LIB_FILES) {
  if {![string match hiz_slice* [file tail $library]]} {
    lappend libraries $library
  }
}
lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ASAP7's clock gate has a falling arc whose condition stops every rising edge once SE is held at 1 (shift mode),
# so the sequential libraries are read from run-time copies without that condition
set liberty_folder $::env(HIZ_LIBERTY_DIR)
file mkdir $liberty_folder
foreach library $libraries {
  if {[string match *_SEQ_* [file tail $library]]} {
    set copy [file join $liberty_folder [file tail $library]]
    if {![file exists $copy]} {
      set channel [open $library]
      set text [read $channel]
      close $channel
      regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
      set channel [open $copy.[pid] w]
      puts -nonewline $channel $text
      close $channel
      file rename -force $copy.[pid] $copy
    }
    set library $copy
  }
  read_liberty $library
}

# both levels as one hierarchy
read_verilog $::env(HIZ_SLICE_NETLIST)
read_verilog $::env(HIZ_TOP_NETLIST)
link_design hiz_top

# parasitics, the slice's under each instance
set slices [get_cells -filter "ref_name == hiz_slice" u_slice*]
if {[llength $slices] != 4} {
  error "[llength $slices] instances of hiz_slice, not 4"
}
foreach slice $slices {
  if {![get_property $slice is_hierarchical]} {
    error "[get_full_name $slice] is a black box, so the slice's netlist did not link"
  }
}

# OpenSTA grounds a coupling capacitor only on a node of the net being read, and a net that leaves a slice
# through a port belongs to the top's net, so the slice's coupling capacitors on its port nets would be dropped
# (10.7 of 19.0 fF on one output). Both files are read from copies with every coupling capacitor grounded on its
# own net's node, which gives nets inside a level the same capacitance as the original files.
set spef_ground [file join [file dirname [info script]] spef_ground.py]
proc grounded_spef {source} {
  set folder [file join [file dirname $::env(HIZ_LIBERTY_DIR)] spef]
  file mkdir $folder
  set copy [file join $folder [lindex [exec md5sum $source] 0].spef]
  if {![file exists $copy]} {
    puts [exec python3 $::spef_ground $source $copy.[pid]]
    file rename -force $copy.[pid] $copy
  }
  return $copy
}
set top_spef [grounded_spef $::env(HIZ_TOP_SPEF)]
set slice_spef [grounded_spef $::env(HIZ_SLICE_SPEF)]

# the top goes first, since a net that crosses into a slice is joined only in that order
proc read_parasitics {slices} {
  read_spef $::top_spef
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::slice_spef
  }
}
read_parasitics $slices

# constraints of the top in this mode, scan controls held as in sign-off
unset -nocomplain ::env(HIZ_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# nets that the constraints already timed keep their reduced models, which miss the port loads set there, so the parasitics are read again
read_parasitics $slices

# the slice's own macros have only a typical view, so they carry the same doubled derate as in the slice's constraints
set slice_macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $slice_macros
set_timing_derate -cell_delay -late 1.10 $slice_macros

# every loaded net must carry parasitics, or the figures are not those of the layout
# drivers without loads (unused inputs and macro outputs) have no parasitics and are let pass
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {[regexp -all {Found \d+} $text] != 2} {
  error "report_parasitic_annotation gave no counts"
}
set missing {}
set section ""
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {![regexp {^ (\S.*)$} $line -> name]} {
    continue
  }
  if {$section eq "partially unannotated"} {
    lappend missing "$name (partly)"
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]

    # an output pin on no net drives nothing
    if {$net eq "NULL" || ![llength $net]} {
      continue
    }
  } else {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
      error "unannotated driver $name is neither a pin nor a net"
    }
  }
  set connected [llength [get_pins -quiet -of_objects $net]]
  if {$connected > ([llength $pin] ? 1 : 0)} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "[llength $missing] loaded nets lack parasitics, first [lrange $missing 0 4]"
}

puts "hiz_top flat: corner $corner, mode $mode ($sdc_file), [llength [get_cells -hierarchical *]] instances"
