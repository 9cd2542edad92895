# chains by location after global placement; resizing and legalisation follow
set block [ord::get_db_block]

set chain_count $::env(HIZ_SCAN_CHAINS)
set first_port $::env(HIZ_SCAN_FIRST_PORT)

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# scan flops, and the flops that stay off the chains
set flops {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]]} {
    set location [$inst getLocation]
    lappend flops [list $inst [lindex $location 0] [lindex $location 1]]
  } elseif {[$master isSequential] && ![$master isBlock]} {
    lappend unscanned "[$inst getName] ([$master getName])"
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 920 "scan stitch: $flop_count scan flops for $chain_count chains"
}

# one strip of flops a chain, taken west to east; a chain runs out along one half of its strip and back along the other,
# so that it starts and ends near where it began (the south edge of a tall strip, the west end of a wide one)
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set width [expr {[lindex $strip end 1] - [lindex $strip 0 1]}]
  set ys [lsort -integer [lmap entry $strip {lindex $entry 2}]]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set half [expr {[llength $strip] / 2}]
  if {$width > $height} {
    set strip [lsort -integer -index 2 $strip]
    set out [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  } else {
    set out [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  }
  lappend chains [concat $out $back]
}

# stitch: port, SI to the previous flop's QN, last QN through a buffer to the port
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_bit [expr {$first_port + $chain}]
  set in_name "scan_in\[$port_bit\]"
  set out_name "scan_out\[$port_bit\]"

  set in_port [$block findBTerm $in_name]
  set out_port [$block findBTerm $out_name]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 921 "scan stitch: no port $in_name or $out_name"
  }

  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $in_name]
    $in_port connect $previous
  }

  set names {}
  foreach entry [lindex $chains $chain] {
    set inst [lindex $entry 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [net_of $block [$inst findITerm QN] "[$inst getName]_scan_q"]
    lappend names [$inst getName]
  }

  # the tie-low that the RTL left on scan_out goes once nothing else uses it
  set tied [$out_port getNet]
  if {$tied ne "NULL"} {
    $out_port disconnect
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  # every port that switches gets a buffer; buffer_ports ran before the chains existed
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port_bit"]
  [$buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out_net_$port_bit"]
  [$buffer findITerm Y] connect $out_net
  $out_port connect $out_net
  set pin_box [[lindex [$out_port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED

  puts $listing "chain $chain $in_name $out_name [join $names]"
  puts [format "scan stitch: chain %d, %d flops, %s to %s" $chain [llength $names] $in_name $out_name]
}
close $listing

puts "scan stitch: $flop_count flops on $chain_count chains, [llength $unscanned] flops off the chains"
foreach name $unscanned {
  puts "  off the chains: $name"
}
