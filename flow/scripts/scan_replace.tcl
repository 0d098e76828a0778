# ============================================================================
# scan_replace.tcl - replace every flop by its muxed scan twin
# ============================================================================

# Each DFFHQNxN becomes SDFHxN of the same Vt. Scan enable joins the
# scan_en port, and each scan input loops to its own QN until the chains are
# stitched after global placement, so no pin is left floating.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" } {
  error "scan_replace: no port scan_en"
}
set scan_enable_net [$scan_enable_port getNet]
if { $scan_enable_net == "NULL" } {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable_net
}

set replaced 0
set left     {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt] } {
    if { [regexp {^(DFF|DHL|DLL)} $master_name] } {
      lappend left "[$inst getName] ($master_name)"
    }
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if { $scan_master == "NULL" } {
    error "scan_replace: no SDFHx${drive}_ASAP7_75t_${vt} for [$inst getName]"
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name     [$inst getName]
  set location [$inst getLocation]
  set status   [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if { $status != "NONE" } {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }

  set output_net [dict get $nets QN]
  if { $output_net == "NULL" } {
    set output_net [odb::dbNet_create $block ${name}_scan_out]
    [$scan_inst findITerm QN] connect $output_net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  [$scan_inst findITerm SI] connect $output_net
  incr replaced
}

if { [llength $left] > 0 } {
  error "scan_replace: flops without a scan twin: [join [lrange $left 0 9] {, }]"
}
puts "scan_replace: $replaced flops replaced by SDFH"
