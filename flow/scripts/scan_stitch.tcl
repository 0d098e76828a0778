# ============================================================================
# scan_stitch.tcl - scan chains in placement order
# ============================================================================

# Flops are taken in columns of 10 um, up one column and down the next, and
# cut into SCAN_CHAINS runs whose lengths differ by one at most. At the top,
# each run ends in a scan input of a slice, whose scan output then drives the
# top's scan output. Chains invert at every flop, since SDFH has only QN.
set block       [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set column_um   10.0
set dbu         [$block getDbUnitsPerMicron]

proc port_net { block name } {
  set port [$block findBTerm $name]
  if { $port == "NULL" } {
    error "scan_stitch: no port $name"
  }
  set net [$port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# A net left with nothing on it but a tie cell goes with that cell.
proc drop_if_dead { net } {
  if { [$net getBTerms] != "" } {
    return
  }
  foreach iterm [$net getITerms] {
    if { ![string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      return
    }
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

proc move_iterm { iterm net } {
  set old [$iterm getNet]
  if { $old != "NULL" } {
    $iterm disconnect
    drop_if_dead $old
  }
  $iterm connect $net
}

proc move_port { block name net } {
  set port [$block findBTerm $name]
  set old  [$port getNet]
  if { $old != "NULL" } {
    $port disconnect
    drop_if_dead $old
  }
  $port connect $net
}

# flops in column order
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    set column [expr { int($x / ($column_um * $dbu)) }]
    set key    [expr { $column % 2 ? -$y : $y }]
    lappend flops [list $column $key [$inst getName] $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# chain ends, west to east
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm {scan_in[0]}] != "NULL" } {
    if { ![regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index] } {
      error "scan_stitch: no slice number in [$inst getName]"
    }
    dict set slices $index $inst
  }
}

set chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set end_x 0
  if { [dict size $slices] > 0 } {
    set per_slice [expr { $chain_count / [dict size $slices] }]
    set slice [dict get $slices [expr { $chain / $per_slice }]]
    set end_x [lindex [$slice getLocation] 0]
  }
  lappend chains [list $end_x $chain]
}
set chains [lsort -integer -index 0 $chains]

# stitching
set flop_count [llength $flops]
set start      0
set order      0
foreach entry $chains {
  set chain  [lindex $entry 1]
  set length [expr { $flop_count / $chain_count + ($order < $flop_count % $chain_count) }]
  set net    [port_net $block "scan_in\[$chain\]"]

  foreach flop [lrange $flops $start [expr { $start + $length - 1 }]] {
    set inst [lindex $flop 3]
    move_iterm [$inst findITerm SI] $net
    set net [[$inst findITerm QN] getNet]
  }
  incr start $length
  incr order

  if { [dict size $slices] > 0 } {
    set slice [dict get $slices [expr { $chain / $per_slice }]]
    set bit   [expr { $chain % $per_slice }]
    move_iterm [$slice findITerm "scan_in\[$bit\]"] $net
    set net [odb::dbNet_create $block "scan_chain_$chain"]
    move_iterm [$slice findITerm "scan_out\[$bit\]"] $net
  }
  move_port $block "scan_out\[$chain\]" $net
  puts "scan_stitch: chain $chain has $length flops"
}
