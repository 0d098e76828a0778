# ============================================================================
# flat_design.tcl - top and slices as one netlist, one corner
# ============================================================================

# Sourced by flat_timing.tcl and clock_tree.tcl in an sta session run from
# the project root. Any missing input stops the session with an error.
foreach name {FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_LIBS TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    error "$name is not set"
  }
}
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
foreach path [concat $::env(FLAT_SDC) $::env(FLAT_LIBS) $::env(TOP_NETLIST) $::env(TOP_SPEF) \
                $::env(SLICE_NETLIST) $::env(SLICE_SPEF)] {
  if { ![file readable $path] } {
    error "$path is missing"
  }
}

# ----------------------------------------------------------------------------
# Netlists and Liberty
# ----------------------------------------------------------------------------
# One corner a session. With several corners loaded, each read_spef -path
# replaces the parasitics read before it for that corner.
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -no_black_boxes leie_llc

set slices {}
foreach instance [get_cells *] {
  if { [get_property $instance ref_name] == "leie_slice" } {
    lappend slices [get_full_name $instance]
  }
}
set slices [lsort $slices]
if { $slices != {u_slice_0 u_slice_1 u_slice_2 u_slice_3} } {
  error "slice instances are {$slices}, wanted u_slice_0 to u_slice_3"
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The top's SPEF first, then one copy of the slice's for each instance.
proc read_parasitics { slices } {
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
}
read_parasitics $slices

# The SDC takes its port budgets from the mean clock arrival of the built
# tree, which flat is the mean over the slices' registers too.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]

# ICG test enables
# With SE held at 1, OpenSTA keeps only the cell's falling-edge arc from
# CLK to GCLK, so the registers behind the gate lose their clock. The pin
# is made unknown instead, and the gate passes the clock as the cell does.
# The SDC's mean arrival has been taken by then over the ungated registers
# alone, which moves the shift budgets by far less than their margin. The
# pins are released in one call: one call per gate propagated the constants
# afresh each time, and the shift sessions ran past their 30 minutes.
suppress_msg 1521
set held {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set enable [get_pins -of_objects $gate -filter "name == SE"]
  if { [sta::pin_sim_logic_value $enable] == 1 } {
    lappend held $enable
  }
}
set released [llength $held]
if { $released > 0 } {
  set_logic_dc $held
}

# A port load set after the SPEF is timed wrongly until the SPEF is read
# again. The top's nets run on into the slices, so every file is read again.
read_parasitics $slices

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver without parasitics passes only when its net reaches no leaf load,
# as on the address bits that the top ties off and the slice leaves open.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]

set unloaded  0
set unmatched {}
set partial   -1
foreach line $annotation {
  if { [regexp {^Found (\d+) unannotated drivers\.$} $line -> count] } {
    continue
  } elseif { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count] } {
    set partial $count
  } elseif { [regexp {^  (\S+)$} $line -> name] } {
    continue
  } elseif { [regexp {^ (\S+)$} $line -> name] } {
    set pin    [sta::find_pin $name]
    set loaded [expr { $pin == "NULL" }]
    if { $pin != "NULL" && [$pin net] != "NULL" } {
      set pins [[$pin net] connected_pin_iterator]
      while { [$pins has_next] } {
        set other [$pins next]
        if { [$other is_leaf] && [$other is_load] } {
          set loaded 1
        }
      }
      $pins finish
    }
    if { $loaded } {
      lappend unmatched $name
    } else {
      incr unloaded
    }
  } elseif { [string trim $line] != "" } {
    error "unparsed annotation line: $line"
  }
}
if { $partial != 0 || [llength $unmatched] > 0 } {
  error "parasitics: $partial partially annotated drivers, [llength $unmatched] loaded drivers without parasitics ([lrange $unmatched 0 4])"
}
puts "flat design: [sta::network_leaf_instance_count] leaf cells, $mode at $corner, every loaded driver annotated ($unloaded unloaded drivers without parasitics), $released clock gates with SE held at 1 released"

# ----------------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------------
set clocks [all_clocks]
if { [llength $clocks] != 1 } {
  error "[llength $clocks] clocks in $mode, wanted one"
}
set clock [sta::find_clock [get_name [lindex $clocks 0]]]

# The latest arrival of the propagated clock at a register or macro clock
# pin, at its active edge, less the time of the clock edge, in ps. Empty
# where the clock does not arrive.
proc clock_latency { pin clock } {
  set vertex [lindex [$pin vertices] 0]
  set active ""
  set edges  [$vertex out_edge_iterator]
  while { [$edges has_next] } {
    set arc [$edges next]
    if { [$arc role] == "Reg Clk to Q" } {
      set active [[lindex [$arc timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  if { $active == "" } {
    return ""
  }
  set latest ""
  set paths  [$vertex path_iterator $active max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] && $name == [get_name $clock] } {
      set source  [expr { $mark == "^" ? "rise" : "fall" }]
      set arrival [expr { ([$path arrival] - [$clock time $source]) * 1e12 }]
      if { $latest == "" || $arrival > $latest } {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}
