# ============================================================================
# scan_reorder.tcl - top scan chains reordered by clock leaf after the tree
# ============================================================================
# The chains are stitched in placement order (scan_stitch.tcl), before the
# tree exists, so neighbours on a chain sit on different leaves of the
# top's tree. A shift path from a flop's QN to the next flop's SI then
# crosses two leaves whose common path ends high in the H-tree. At the fast
# corner the leaves' own spread and the derates left one such link, read
# in full, 14.4 ps short of hold, and 24.4 ps with the flow's 10 ps margin,
# and 6,153 of the 7,635 hold buffers after the tree went onto SI pins
# (route-13 trial t0, 4_cts.odb; runs/route-13.rst, section 1). Here each
# chain keeps its flops, its head, its tail flop and the tail's
# connection, and visits its flops leaf by leaf: the leaves in the order in
# which the chain first reached them, and within a leaf in the chain's own
# order. A link inside one leaf shares the whole clock path but the leaf
# itself.
#
# A chain is read from its scan output back to its slice's scan output,
# through any buffers that placement repair put on its nets. Buffers that
# fed only a scan input are removed once nothing loads them.

set block [ord::get_db_block]

proc reorder_is_flop { inst } {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc reorder_is_buffer { inst } {
  set master [$inst getMaster]
  return [expr { [string match BUF* [$master getName]] && [$inst findITerm A] != "NULL" }]
}

proc reorder_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# The flop behind a net, through buffers; "" when it is not a flop's QN.
proc reorder_source { net } {
  set hops 0
  while { $hops < 16 } {
    set driver [reorder_driver $net]
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [reorder_is_flop $inst] && [[$driver getMTerm] getName] == "QN" } {
      return $inst
    }
    if { ![reorder_is_buffer $inst] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    incr hops
  }
  return ""
}

# The iterm or bterm on FLOP's QN net that leads on toward NET.
proc reorder_tail_attachment { flop net } {
  set qn_net [[$flop findITerm QN] getNet]
  set hops 0
  while { $net != $qn_net && $hops < 16 } {
    set driver [reorder_driver $net]
    set inst   [$driver getInst]
    set input  [$inst findITerm A]
    set net    [$input getNet]
    if { $net == $qn_net } {
      return [list iterm $input]
    }
    incr hops
  }
  return [list net $qn_net]
}

proc reorder_leaf { flop } {
  set net [[$flop findITerm CLK] getNet]
  return [expr { $net == "NULL" ? "none" : [$net getName] }]
}

proc reorder_links { flops } {
  set cross 0
  for { set i 1 } { $i < [llength $flops] } { incr i } {
    if { [reorder_leaf [lindex $flops $i]] != [reorder_leaf [lindex $flops [expr { $i - 1 }]]] } {
      incr cross
    }
  }
  return $cross
}

set chain_count $::env(SCAN_CHAINS)
set before_total 0
set after_total  0
set removed      0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    error "scan_reorder: no net on scan_out\[$chain\]"
  }
  set tail_net [$port getNet]

  # flops from the tail back to the head
  set flops {}
  set flop [reorder_source $tail_net]
  while { $flop != "" } {
    set flops [linsert $flops 0 $flop]
    if { [llength $flops] > 100000 } {
      error "scan_reorder: chain $chain does not end"
    }
    set si_net [[$flop findITerm SI] getNet]
    set next   [reorder_source $si_net]
    if { $next == "" } {
      set head_net $si_net
    }
    set flop $next
  }
  if { [llength $flops] == 0 } {
    error "scan_reorder: chain $chain has no top flop before its scan output"
  }
  set head_driver [reorder_driver $head_net]
  if { $head_driver == "" || ![[[$head_driver getInst] getMaster] isBlock] &&
       ![reorder_is_buffer [$head_driver getInst]] } {
    error "scan_reorder: chain $chain does not start at its slice"
  }
  set attachment [reorder_tail_attachment [lindex $flops end] $tail_net]

  # leaf by leaf, in the order of first visit, but for the tail's leaf,
  # which goes last with the tail at its end, so that the net to the scan
  # output pin keeps the length that stitching gave it. In the first
  # version the tail's leaf kept its first-visit place, and a chain could
  # end on a flop anywhere in its run.
  set tail      [lindex $flops end]
  set tail_leaf [reorder_leaf $tail]
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [reorder_leaf $flop] $flop
  }
  set last [lsearch -all -inline -not -exact [dict get $groups $tail_leaf] $tail]
  lappend last $tail
  dict unset groups $tail_leaf
  dict set groups $tail_leaf $last
  set order {}
  dict for {leaf members} $groups {
    lappend order {*}$members
  }
  if { [llength $order] != [llength $flops] || [lindex $order end] != $tail } {
    error "scan_reorder: chain $chain lost flops or its tail"
  }
  set before [reorder_links $flops]
  set after  [reorder_links $order]
  incr before_total $before
  incr after_total  $after

  # rewire: old scan inputs off, then the new order from the head
  set old_nets {}
  foreach flop $flops {
    set si [$flop findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  set net $head_net
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  lassign $attachment kind object
  if { $kind == "iterm" } {
    $object disconnect
    $object connect $net
  } else {
    $port disconnect
    $port connect $net
  }

  # buffers that fed only scan inputs
  set queue $old_nets
  while { [llength $queue] > 0 } {
    set old   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [llength [$old getBTerms]] > 0 } {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$old getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if { $loads > 0 || $driver == "" || ![reorder_is_buffer [$driver getInst]] } {
      continue
    }
    set buffer [$driver getInst]
    set input  [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old
    incr removed
    lappend queue $input
  }
  puts [format "scan_reorder: chain %d, %d flops, %d links across leaves before, %d after" \
    $chain [llength $flops] $before $after]
}
puts [format "scan_reorder: %d links across leaves before, %d after, %d buffers removed" \
  $before_total $after_total $removed]
