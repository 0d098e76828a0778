# ============================================================================
# clock_tree.tcl - the top's own clock tree for its registers
# ============================================================================
# The tree builder took the top's clock gates as macro sinks: it reached
# them 297.6 to 497.0 ps after the port in clusters of up to four over as
# much as 335 um, put two buffer levels below each gate, and delayed the
# 594 ungated registers through 13 buffers to balance them (route-4,
# section 5). Its options did not mend that (route-4 trials t1 to t3).
# This script builds the tree instead, so that every register sees the
# same number of stages:
#
#   leaves  Each clock gate's registers are split by place into groups of
#           at most LEIE_LEAF_SIZE registers within LEIE_LEAF_SPAN um, and
#           each group gets a copy of the gate (LEIE_LEAF_GATE) at its
#           centre. The copies compute the same gated clock from the same
#           clock, enable and test enable, so the logic is unchanged. The
#           ungated registers are split the same way, and each group gets
#           a leaf buffer (LEIE_LEAF_BUFFER) in the place of a gate.
#   H-tree  The band around the leaves is halved along its longer side
#           LEIE_TREE_DEPTH times. A buffer at the centre of each part
#           drives the buffers at the centres of its two halves, and each
#           last part's buffer (a tap) drives the leaves inside it. An arm
#           longer than LEIE_CLOCK_REPEAT um gets a repeater at its middle,
#           on both sides alike.
#   trunk   From the clock port's net at the first row on the way to the
#           H-tree's root, with a repeater every LEIE_CLOCK_REPEAT um.
#   balance The taps, then the leaves, are sized to their kind's median.
#   padding Leaves still early at their smallest size get buffers
#           (LEIE_LEAF_PAD) between them and their registers.
#   slices  Each slice gets a branch from the port's net, padded to the
#           latest, and the trunk gets delay buffers until the registers
#           come LEIE_CLOCK_LEAD ps after the slices' own mean.
#
# The tree builder is not run at the top. The SRAMs get their branches in
# cts_post.tcl, balanced to the registers' mean.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc tree_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    error "clock_tree: no cell $name"
  }
  return $master
}

# Hooks are sourced inside a procedure, so what tree_node reads is global.
set ::leie_tree_buffer [tree_master BUFx12_ASAP7_75t_L]
set tree_buffer  $::leie_tree_buffer
set leaf_buffer  [tree_master $::env(LEIE_LEAF_BUFFER)]
set leaf_gate    [tree_master $::env(LEIE_LEAF_GATE)]
set leaf_size    $::env(LEIE_LEAF_SIZE)
set leaf_span    [expr { $::env(LEIE_LEAF_SPAN) * $dbu }]
set tree_depth   $::env(LEIE_TREE_DEPTH)
set repeat_limit [expr { $::env(LEIE_CLOCK_REPEAT) * $dbu }]
set ::leie_repeat_limit $repeat_limit

set clock_port [$block findBTerm $::env(LEIE_CLOCK_PORT)]
if { $clock_port == "NULL" } {
  error "clock_tree: no clock port $::env(LEIE_CLOCK_PORT)"
}
set clock_net [$clock_port getNet]

proc pin_xy { iterm } {
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list [expr { round($x) }] [expr { round($y) }]]
}

proc new_clock_net { block name } {
  set net [odb::dbNet_create $block $name]
  if { $net == "NULL" } {
    error "clock_tree: net $name exists"
  }
  $net setSigType CLOCK
  return $net
}

proc new_cell { block master name x y } {
  set inst [odb::dbInst_create $block $master $name]
  if { $inst == "NULL" } {
    error "clock_tree: instance $name exists"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Cell origin for a cell to be centred on x y.
proc centred { master x y } {
  return [list [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]]
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Each sink is {x y iterm}. Registers, whose clock pin is CLK, are the
# sinks of the port's net and of the gates' nets; any other cell there
# stops the script.
proc is_register { iterm } {
  set inst [$iterm getInst]
  return [expr { [[$iterm getMTerm] getName] == "CLK" && ![string match ICG* [[$inst getMaster] getName]] }]
}

set gates    {}
set ungated  {}
foreach iterm [$clock_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  set name [[$inst getMaster] getName]
  if { [string match ICG* $name] } {
    if { [[$iterm getMTerm] getName] != "CLK" } {
      error "clock_tree: the clock reaches [$inst getName] at a pin other than CLK"
    }
    lappend gates $inst
  } elseif { [is_register $iterm] } {
    lappend ungated [concat [pin_xy $iterm] [list $iterm]]
  } else {
    error "clock_tree: [$inst getName] ($name) on the clock net is neither a register nor a clock gate"
  }
}

# ----------------------------------------------------------------------------
# Leaf groups
# ----------------------------------------------------------------------------
# Halves a list of sinks at its median along its bounding box's longer side
# until each part has at most leaf_size sinks within leaf_span.
proc split_sinks { sinks size span } {
  set xs [lmap s $sinks { lindex $s 0 }]
  set ys [lmap s $sinks { lindex $s 1 }]
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] <= $size && $width + $height <= $span } {
    return [list $sinks]
  }
  if { [llength $sinks] == 1 } {
    return [list $sinks]
  }
  set index  [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -integer -index $index $sinks]
  set half   [expr { [llength $sorted] / 2 }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $half - 1 }]] $size $span] \
                 [split_sinks [lrange $sorted $half end] $size $span]]
}

proc centre_of { sinks } {
  set n [llength $sinks]
  set x [expr { round([::tcl::mathop::+ 0 {*}[lmap s $sinks { lindex $s 0 }]] / double($n)) }]
  set y [expr { round([::tcl::mathop::+ 0 {*}[lmap s $sinks { lindex $s 1 }]] / double($n)) }]
  return [list $x $y]
}

# Each leaf is {x y input_iterm}.
set leaves {}
set gate_count 0
set copy_count 0
foreach gate $gates {
  set gclk [$gate findITerm GCLK]
  set net  [$gclk getNet]
  if { $net == "NULL" } {
    error "clock_tree: clock gate [$gate getName] drives nothing"
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { ![is_register $iterm] } {
      error "clock_tree: clock gate [$gate getName] drives [[$iterm getInst] getName], which is not a register"
    }
    lappend sinks [concat [pin_xy $iterm] [list $iterm]]
  }
  if { [llength $sinks] == 0 } {
    error "clock_tree: clock gate [$gate getName] drives no register"
  }
  incr gate_count
  set index 0
  foreach group [split_sinks $sinks $leaf_size $leaf_span] {
    lassign [centre_of $group] cx cy
    if { $index == 0 } {
      set copy $gate
      $copy swapMaster $leaf_gate
      set gated $net
    } else {
      set copy [odb::dbInst_create $block $leaf_gate "[$gate getName]_leaf$index"]
      foreach pin {CLK ENA SE} {
        set source [[$gate findITerm $pin] getNet]
        if { $source == "NULL" } {
          error "clock_tree: clock gate [$gate getName] has no net on $pin"
        }
        [$copy findITerm $pin] connect $source
      }
      set gated [new_clock_net $block "[$net getName]_leaf$index"]
      [$copy findITerm GCLK] connect $gated
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $gated
      }
      incr copy_count
    }
    $gated setSigType CLOCK
    $copy setLocation {*}[centred $leaf_gate $cx $cy]
    $copy setPlacementStatus PLACED
    lappend leaves [list $cx $cy [$copy findITerm CLK]]
    incr index
  }
}

set buffer_count 0
if { [llength $ungated] > 0 } {
  foreach group [split_sinks $ungated $leaf_size $leaf_span] {
    lassign [centre_of $group] cx cy
    set net    [new_clock_net $block "clock_leaf_$buffer_count"]
    set buffer [new_cell $block $leaf_buffer "clock_leaf_buffer_$buffer_count" {*}[centred $leaf_buffer $cx $cy]]
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend leaves [list $cx $cy [$buffer findITerm A]]
    incr buffer_count
  }
}
puts "clock_tree: $gate_count clock gates with $copy_count copies, [llength $ungated] ungated registers under $buffer_count leaf buffers, [llength $leaves] leaves"

# ----------------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------------
# Drives the leaves inside box {x0 y0 x1 y1} from a buffer at its centre,
# fed by net feed. Returns the number of leaves reached.
set ::clock_tree_taps 0
set ::clock_tree_buffers 0
proc tree_node { block feed box leaves depth path } {
  set tree_buffer  $::leie_tree_buffer
  set repeat_limit $::leie_repeat_limit
  lassign $box x0 y0 x1 y1
  set inside {}
  foreach leaf $leaves {
    lassign $leaf x y
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      lappend inside $leaf
    }
  }
  if { [llength $inside] == 0 } {
    return 0
  }
  set cx [expr { ($x0 + $x1) / 2 }]
  set cy [expr { ($y0 + $y1) / 2 }]
  set net [new_clock_net $block "clock_tree_$path"]
  set buffer [new_cell $block $tree_buffer "clock_tree_buffer_$path" {*}[centred $tree_buffer $cx $cy]]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  incr ::clock_tree_buffers
  if { $depth == 0 } {
    foreach leaf $inside {
      [lindex $leaf 2] connect $net
    }
    incr ::clock_tree_taps
    return [llength $inside]
  }
  if { $x1 - $x0 >= $y1 - $y0 } {
    set xm [expr { ($x0 + $x1) / 2 }]
    set halves [list [list $x0 $y0 $xm $y1] [list $xm $y0 $x1 $y1]]
    set arm [expr { ($x1 - $x0) / 4 }]
  } else {
    set ym [expr { ($y0 + $y1) / 2 }]
    set halves [list [list $x0 $y0 $x1 $ym] [list $x0 $ym $x1 $y1]]
    set arm [expr { ($y1 - $y0) / 4 }]
  }
  set reached 0
  set side 0
  foreach half $halves {
    set child_feed $net
    if { $arm > $repeat_limit } {
      lassign $half hx0 hy0 hx1 hy1
      set mx [expr { ($cx + ($hx0 + $hx1) / 2) / 2 }]
      set my [expr { ($cy + ($hy0 + $hy1) / 2) / 2 }]
      set child_feed [new_clock_net $block "clock_tree_${path}_arm$side"]
      set repeater [new_cell $block $tree_buffer "clock_tree_repeater_${path}_$side" {*}[centred $tree_buffer $mx $my]]
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $child_feed
      incr ::clock_tree_buffers
    }
    incr reached [tree_node $block $child_feed $half $leaves [expr { $depth - 1 }] "${path}$side"]
    incr side
  }
  return $reached
}

set xs [lmap leaf $leaves { lindex $leaf 0 }]
set ys [lmap leaf $leaves { lindex $leaf 1 }]
set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
              [expr { [tcl::mathfunc::max {*}$xs] + 1 }] [expr { [tcl::mathfunc::max {*}$ys] + 1 }]]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The port stands in the mouth of the centre channel, which has no rows:
# buffers put there were legalised to the band's edge, three in a row
# (trial). The trunk's first buffer therefore stands at the first row on
# the way from the port to the H-tree's root, up the channel and then
# along the band, and repeaters follow every LEIE_CLOCK_REPEAT um.
set rows {}
foreach row [$block getRows] {
  lappend rows [$row getBBox]
}
proc in_rows { rows x y } {
  foreach box $rows {
    if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
      return 1
    }
  }
  return 0
}
proc trunk_point { start_x start_y root_x root_y along } {
  set rise [expr { abs($root_y - $start_y) }]
  if { $along <= $rise } {
    return [list $start_x [expr { $start_y + ($root_y > $start_y ? 1 : -1) * $along }]]
  }
  return [list [expr { $start_x + ($root_x > $start_x ? 1 : -1) * ($along - $rise) }] $root_y]
}

set port_box [$clock_port getBBox]
set start_x  [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set start_y  [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]
set root_x   [expr { ([lindex $box 0] + [lindex $box 2]) / 2 }]
set root_y   [expr { ([lindex $box 1] + [lindex $box 3]) / 2 }]
set length   [expr { abs($root_x - $start_x) + abs($root_y - $start_y) }]
set step     [expr { int(0.5 * $dbu) }]
set first    -1
for { set along 0 } { $along <= $length } { incr along $step } {
  if { [in_rows $rows {*}[trunk_point $start_x $start_y $root_x $root_y $along]] } {
    set first $along
    break
  }
}
if { $first < 0 } {
  error "clock_tree: no row on the way from the clock port to the H-tree's root"
}
# Cells are centred a row's height inside the rows, and kept
# LEIE_CLOCK_BUFFER_INSET um from the core's edge, where the grid is
# thinnest (cts_post.tcl).
set first  [expr { max($first + int(1.0 * $dbu), int($::env(LEIE_CLOCK_BUFFER_INSET) * $dbu)) }]
set rest   [expr { $length - $first }]
set stages [expr { 1 + int(floor(double($rest) / $repeat_limit)) }]
set feed   $clock_net
for { set stage 0 } { $stage < $stages } { incr stage } {
  set along [expr { $first + $stage * $rest / $stages }]
  lassign [trunk_point $start_x $start_y $root_x $root_y $along] x y
  set net [new_clock_net $block "clock_trunk_$stage"]
  set buffer [new_cell $block $tree_buffer "clock_trunk_buffer_$stage" {*}[centred $tree_buffer $x $y]]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  incr ::clock_tree_buffers
  set feed $net
}

foreach leaf $leaves {
  [lindex $leaf 2] disconnect
}
set reached [tree_node $block $feed $box $leaves $tree_depth r]
if { $reached != [llength $leaves] } {
  error "clock_tree: the H-tree reached $reached of [llength $leaves] leaves"
}
puts [format "clock_tree: trunk of %d stages over %.1f um from the first row, H-tree over %.1f x %.1f um with %d taps, %d tree buffers" \
  $stages [expr { $rest / double($dbu) }] \
  [expr { ([lindex $box 2] - [lindex $box 0]) / double($dbu) }] \
  [expr { ([lindex $box 3] - [lindex $box 1]) / double($dbu) }] \
  $::clock_tree_taps $::clock_tree_buffers]

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# A tap's and a leaf's delay follow their load: with one size of each,
# the taps were reached 468.5 to 501.9 ps after the port at SS and the
# registers 489.2 to 583.7 ps (trial, placement parasitics). The taps and
# then the leaves are therefore sized, a step at a time, until each
# output's arrival at the slow corner is within LEIE_LEAF_TOLERANCE ps of
# the median of its kind. The gates' ladder stops at ICGx5, since the
# larger gates have 2.7 times the clock pin load, which slowed their taps
# and the other leaves on them in turn (trial). Timing here counts on the
# placement estimate, before legalisation.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::leie_ladders [dict create \
  gate   [lmap size {1 2 3 4 5} { tree_master ICGx${size}_ASAP7_75t_L }] \
  leaf   [lmap size {2 3 4 5 6f 8 10 12} { tree_master BUFx${size}_ASAP7_75t_L }] \
  tap    [lmap size {8 10 12 16f 24} { tree_master BUFx${size}_ASAP7_75t_L }]]
set ::leie_clock_name [get_name [lindex [all_clocks] 0]]

proc output_arrival { inst } {
  set out [expr { [string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y" }]
  set pin [sta::find_pin "[$inst getName]/$out"]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $arrival $::leie_clock_name slow] } {
    error "clock_tree: no arrival of $::leie_clock_name at [$inst getName]"
  }
  return [expr { [dict get $arrival $::leie_clock_name slow] * 1e12 }]
}

proc balance { kind insts tolerance rounds } {
  for { set round 0 } { $round < $rounds } { incr round } {
    sta::worst_slack_cmd max
    set arrivals [lmap inst $insts { list [output_arrival $inst] $inst }]
    set sorted [lsort -real -index 0 $arrivals]
    set median [lindex $sorted [expr { [llength $sorted] / 2 }] 0]
    puts [format "clock_tree: %d %s outputs at %.1f to %.1f ps, median %.1f ps" \
      [llength $insts] $kind [lindex $sorted 0 0] [lindex $sorted end 0] $median]
    set changed 0
    foreach entry $arrivals {
      lassign $entry arrival inst
      set ladder [dict get $::leie_ladders [expr { $kind == "leaf" && [string match ICG* [[$inst getMaster] getName]] ? "gate" : $kind }]]
      set step [lsearch $ladder [$inst getMaster]]
      if { $step < 0 } {
        error "clock_tree: [$inst getName] is not on the $kind ladder"
      }
      if { $arrival > $median + $tolerance && $step < [llength $ladder] - 1 } {
        $inst swapMaster [lindex $ladder [expr { $step + 1 }]]
        incr changed
      } elseif { $arrival < $median - $tolerance && $step > 0 } {
        $inst swapMaster [lindex $ladder [expr { $step - 1 }]]
        incr changed
      }
    }
    puts "clock_tree: $kind round $round resized $changed"
    if { $changed == 0 } {
      break
    }
  }
}

set taps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match clock_tree_buffer_r* $name] && [string length $name] == [string length "clock_tree_buffer_r"] + $tree_depth } {
    lappend taps $inst
  }
}
if { [llength $taps] != $::clock_tree_taps } {
  error "clock_tree: found [llength $taps] of $::clock_tree_taps taps"
}
balance tap $taps $::env(LEIE_LEAF_TOLERANCE) 4
balance leaf [lmap leaf $leaves { [lindex $leaf 2] getInst }] $::env(LEIE_LEAF_TOLERANCE) 4
sta::worst_slack_cmd max
set arrivals [lsort -real [lmap leaf $leaves { output_arrival [[lindex $leaf 2] getInst] }]]
puts [format "clock_tree: leaves at %.1f to %.1f ps after sizing" [lindex $arrivals 0] [lindex $arrivals end]]

# ----------------------------------------------------------------------------
# Leaf padding
# ----------------------------------------------------------------------------
# A gate copy or leaf buffer with one or two registers is early even at the
# smallest size of its ladder. After route-6's tree stage the gate copies
# and leaf buffers came at 364 to 456 ps, and 168 of 1,494 more than 15 ps
# before their median, most of them ICGx1 copies with one register
# (placement parasitics). Each such leaf gets a padding buffer between it
# and its registers, one a round, until it is within LEIE_LEAF_TOLERANCE ps
# of the leaves' median. On route-6's placement this took the global route
# estimate from -156.9 to -96.4 ps of setup slack (trial, runs/route-6.rst).
set pad_master [tree_master $::env(LEIE_LEAF_PAD)]
set drivers [dict create]
foreach leaf $leaves {
  set inst [[lindex $leaf 2] getInst]
  set kind [expr { [string match ICG* [[$inst getMaster] getName]] ? "gate" : "leaf" }]
  if { [lsearch [dict get $::leie_ladders $kind] [$inst getMaster]] == 0 } {
    dict set drivers [$inst getName] $inst
  }
}
set pads 0
for { set round 0 } { $round < 4 } { incr round } {
  sta::worst_slack_cmd max
  set median [lindex [lsort -real [lmap leaf $leaves { output_arrival [[lindex $leaf 2] getInst] }]] [expr { [llength $leaves] / 2 }]]
  set padded 0
  dict for {name driver} $drivers {
    if { [output_arrival $driver] >= $median - $::env(LEIE_LEAF_TOLERANCE) } {
      continue
    }
    set output [$driver findITerm [expr { [string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y" }]]
    set net    [$output getNet]
    lassign [$driver getLocation] x y
    set pad    [new_cell $block $pad_master "${name}_pad$round" $x $y]
    set padnet [new_clock_net $block "[$net getName]_pad$round"]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm disconnect
        $iterm connect $padnet
      }
    }
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $padnet
    dict set drivers $name $pad
    incr padded
  }
  if { $padded == 0 } {
    break
  }
  incr pads $padded
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
set arrivals [lsort -real [dict values [dict map {name driver} $drivers { output_arrival $driver }]]]
puts [format "clock_tree: %d padding buffers on %d leaves at the smallest size, now at %.1f to %.1f ps (median %.1f ps)" \
  $pads [dict size $drivers] [lindex $arrivals 0] [lindex $arrivals end] $median]

# ----------------------------------------------------------------------------
# Slice branches
# ----------------------------------------------------------------------------
# Each slice's clock pin faces the band. The branches that cts_post.tcl
# builds start from a trunk buffer of their own and reached slices 0 and 1
# at 240 ps and slices 2 and 3, whose pins are some 115 um further, at
# 330 ps, with the top's registers at a mean of 489 ps (trial, placement
# parasitics): the slices' registers came some 90 to 180 ps after the
# top's. Here each slice gets a branch from the port's net at the trunk's
# first buffer, along the band and then to the pin, with a BUFx16f at its
# start and every LEIE_CLOCK_REPEAT um and a BUFx12 beside the pin. The
# earlier branches get delay buffers at their start until every slice's
# pin is reached within LEIE_LEAF_TOLERANCE ps of the latest. The top's
# trunk then gets delay buffers until the registers' mean is
# LEIE_CLOCK_LEAD ps after the slices' own mean. The builder's branches
# of cts_post.tcl are then left out for the slices.
set slices [dict get $::leie_clock_groups block]
dict set ::leie_clock_groups block {}
set branch_buffer [tree_master BUFx16f_ASAP7_75t_L]
set delay_buffer  [tree_master BUFx4_ASAP7_75t_L]
lassign [trunk_point $start_x $start_y $root_x $root_y $first] branch_x branch_y
set core  [$block getCoreArea]
set inset [expr { int($::env(LEIE_CLOCK_BUFFER_INSET) * $dbu) }]
set near  [expr { int(2.5 * $dbu) }]

proc slice_pin_arrival { inst_name } {
  set pin [sta::find_pin "$inst_name/clk"]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $arrival $::leie_clock_name slow] } {
    error "clock_tree: no arrival of $::leie_clock_name at $inst_name/clk"
  }
  return [expr { [dict get $arrival $::leie_clock_name slow] * 1e12 }]
}

set branch_heads {}
foreach inst_name $slices {
  set inst      [$block findInst $inst_name]
  set pin       [$inst findITerm clk]
  set pin_box   [$pin getBBox]
  set macro_box [$inst getBBox]
  set px [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set py [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set gaps [list [expr { $px - [$macro_box xMin] }] [expr { [$macro_box xMax] - $px }] \
                 [expr { $py - [$macro_box yMin] }] [expr { [$macro_box yMax] - $py }]]
  switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set bx [expr { [$macro_box xMin] - $near }]; set by $py }
    1 { set bx [expr { [$macro_box xMax] + $near }]; set by $py }
    2 { set bx $px; set by [expr { [$macro_box yMin] - $near }] }
    3 { set bx $px; set by [expr { [$macro_box yMax] + $near }] }
  }
  set bx [expr { min(max($bx, [$core xMin] + $inset), [$core xMax] - $inset) }]
  set by [expr { min(max($by, [$core yMin] + $inset), [$core yMax] - $inset) }]
  set run    [expr { abs($bx - $branch_x) }]
  set length [expr { $run + abs($by - $branch_y) }]
  set stages [expr { max(1, int(ceil(double($length) / $repeat_limit))) }]
  set feed   $clock_net
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set along [expr { $stage * $length / $stages }]
    if { $along <= $run } {
      set x [expr { $branch_x + ($bx > $branch_x ? 1 : -1) * $along }]
      set y $branch_y
    } else {
      set x $bx
      set y [expr { $branch_y + ($by > $branch_y ? 1 : -1) * ($along - $run) }]
    }
    set net [new_clock_net $block "slice_clock_branch_${inst_name}_$stage"]
    set buffer [new_cell $block $branch_buffer "slice_clock_branch_buffer_${inst_name}_$stage" {*}[centred $branch_buffer $x $y]]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    if { $stage == 0 } {
      dict set branch_heads $inst_name $buffer
    }
    set feed $net
  }
  set net [new_clock_net $block "slice_clock_${inst_name}"]
  set buffer [new_cell $block $tree_buffer "slice_clock_buffer_${inst_name}" {*}[centred $tree_buffer $bx $by]]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "clock_tree: %s branch of %.1f um with %d repeaters" $inst_name [expr { $length / double($dbu) }] $stages]
}

# delay buffers at a branch's or the trunk's start
proc add_delay { block master head name x y } {
  set input [$head findITerm A]
  set feed  [$input getNet]
  set net   [new_clock_net $block "${name}_net"]
  set delay [new_cell $block $master $name {*}[centred $master $x $y]]
  $input disconnect
  $input connect $net
  [$delay findITerm A] connect $feed
  [$delay findITerm Y] connect $net
}

# A delay buffer adds some 25 ps, more than the tolerance, so a branch
# gets one only while it is more than half that step before the branch
# that was latest at the start; with the tolerance alone the branches
# overtook each other in turn (trial).
set tolerance $::env(LEIE_LEAF_TOLERANCE)
estimate_parasitics -placement
set delays 0
set step   0.0
set before {}
for { set round 0 } { $round < 12 } { incr round } {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach inst_name $slices {
    dict set arrivals $inst_name [slice_pin_arrival $inst_name]
  }
  if { $round == 0 } {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  } elseif { $step == 0.0 } {
    foreach inst_name $padded {
      set step [expr { max($step, [dict get $arrivals $inst_name] - [dict get $before $inst_name]) }]
    }
  }
  set before $arrivals
  set padded {}
  dict for {inst_name head} $branch_heads {
    if { $latest - [dict get $arrivals $inst_name] > max($tolerance, $step / 2.0) } {
      add_delay $block $delay_buffer $head "slice_clock_delay_${inst_name}_$round" $branch_x $branch_y
      lappend padded $inst_name
    }
  }
  if { [llength $padded] == 0 } {
    break
  }
  incr delays [llength $padded]
  estimate_parasitics -placement
}
dict for {inst_name arrival} $arrivals {
  puts [format "clock_tree: %s clock pin at %.1f ps" $inst_name $arrival]
}

# the top's registers after the slices' own mean
# The slice's view gives only its earliest and latest register (141.1 and
# 349.2 ps at SS), whose midpoint cts_post.tcl takes for the mean. Where
# LEIE_SLICE_TREE_MEAN is set, that figure from the slice's own tree stage
# is taken instead.
if { [info exists ::env(LEIE_SLICE_TREE_MEAN)] } {
  set inner_mean $::env(LEIE_SLICE_TREE_MEAN)
} else {
  set text [read [set channel [open [lindex $::env(BLOCK_VIEW_SLOW_LIBS) 0]]]]
  close $channel
  set values {}
  foreach side {min max} {
    if { ![regexp "timing_type\\s*:\\s*${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*\\S\\s*values\\(\"(\[0-9.\]+)\"\\)" \
        $text -> value] } {
      error "clock_tree: no ${side}_clock_tree_path in the slice's view"
    }
    lappend values $value
  }
  set inner_mean [expr { ([lindex $values 0] + [lindex $values 1]) / 2.0 }]
}
set slice_mean [expr { [tcl::mathfunc::max {*}[dict values $arrivals]] + $inner_mean }]
set target     [expr { $slice_mean + $::env(LEIE_CLOCK_LEAD) }]
set head       [$block findInst clock_trunk_buffer_0]
for { set count 0 } { $count < 12 } { incr count } {
  sta::worst_slack_cmd max
  set mean [expr { [mean_clock_arrival $::leie_clock_name slow] * 1.0 }]
  if { $mean >= $target - max($tolerance, $step / 2.0) } {
    break
  }
  add_delay $block $delay_buffer $head "clock_trunk_delay_$count" $branch_x $branch_y
  estimate_parasitics -placement
}
puts [format "clock_tree: slices' mean %.1f ps, registers' mean %.1f ps after %d trunk delay buffers, %d branch delay buffers" \
  $slice_mean $mean $count $delays]

# ----------------------------------------------------------------------------
# No tree builder at the top
# ----------------------------------------------------------------------------
if { [info commands ::leie_tree_builder] == "" } {
  rename ::clock_tree_synthesis ::leie_tree_builder
  proc ::clock_tree_synthesis { args } {
    puts "clock_tree: the top's tree is built by clock_tree.tcl; the tree builder is not run"
  }
}
