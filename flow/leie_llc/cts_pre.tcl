# ============================================================================
# cts_pre.tcl - macro clock pins off the net, clock gates split by place
# ============================================================================

source $::env(FLOW_SCRIPTS)/cts_pre.tcl

# ----------------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------------
# A clock gate of the top may clock registers along much of the band: the
# response skid entries follow the slice pins over some 160 um. The builder
# centres each gate's own tree on the gate, so such a gate's farthest
# register came 266 ps after the gate, and the builder then delayed the
# whole tree to balance it (registers 260 to 738 ps at SS on placement
# parasitics, runs/cts-3.rst). Here a gate whose registers span more than
# LEIE_GATE_SPAN um is copied: its registers are split by x into groups
# of equal count no wider than that, and each group gets a copy of the gate
# on the same clock, enable and test enable, placed at the group's centre.
# The copies compute the same gated clock, so the logic is unchanged.
set dbu        [$block getDbUnitsPerMicron]
set span_limit [expr { $::env(LEIE_GATE_SPAN) * $dbu }]
set gate_count 0
set clone_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match ICG* [$master getName]] } {
    continue
  }
  set gclk [$inst findITerm GCLK]
  set net  [$gclk getNet]
  if { $net == "NULL" } {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] ok x y
      if { !$ok } {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend sinks [list $x $y $iterm]
    }
  }
  if { [llength $sinks] < 2 } {
    continue
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  if { $span <= $span_limit } {
    continue
  }
  incr gate_count
  set groups [expr { int(ceil(double($span) / $span_limit)) }]
  set sinks  [lsort -integer -index 0 $sinks]
  set count  [llength $sinks]
  for { set group 0 } { $group < $groups } { incr group } {
    set first   [expr { $group * $count / $groups }]
    set last    [expr { ($group + 1) * $count / $groups - 1 }]
    set members [lrange $sinks $first $last]
    set cx [expr { round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap m $members { lindex $m 0 }]]] / [llength $members]) }]
    set cy [expr { round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap m $members { lindex $m 1 }]]] / [llength $members]) }]
    if { $group == 0 } {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $master "[$inst getName]_split$group"]
      foreach pin {CLK ENA SE} {
        set source [[$inst findITerm $pin] getNet]
        if { $source == "NULL" } {
          error "cts_pre: clock gate [$inst getName] has no net on $pin"
        }
        [$gate findITerm $pin] connect $source
      }
      set gated [odb::dbNet_create $block "[$net getName]_split$group"]
      $gated setSigType CLOCK
      [$gate findITerm GCLK] connect $gated
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $gated
      }
      incr clone_count
    }
    $gate setLocation $cx $cy
    $gate setPlacementStatus PLACED
  }
}
puts "cts_pre: $gate_count clock gates spanning more than $::env(LEIE_GATE_SPAN) um, $clone_count copies"
