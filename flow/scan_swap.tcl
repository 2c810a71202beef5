# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

# Swap every flop for its scan twin, keeping its name, place and nets
set swapped 0
set no_twin {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp $scan_flop_pattern $master_name -> size flavour]} {
    if {[string match SDFH* $master_name]} {
      continue
    }
    foreach pattern $scan_sequential_cells {
      if {[string match $pattern $master_name]} {
        lappend no_twin "[$inst getName] ($master_name)"
      }
    }
    continue
  }
  set scan_master [$db findMaster SDFH${size}$flavour]
  if {$scan_master eq "NULL"} {
    lappend no_twin "[$inst getName] ($master_name)"
    continue
  }

  # Note the old connections and place
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orientation [$inst getOrient]

  # Replace the instance under the same name
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net

  # Loop SI back to the flop's own QN until the chains are stitched, which
  # keeps SI timed and gives each QN net the load that its chain link adds
  set output_net [dict get $nets QN]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "${name}_scan"]
    [$scan_inst findITerm QN] connect $output_net
  }
  [$scan_inst findITerm SI] connect $output_net
  if {$status ne "NONE"} {
    $scan_inst setOrient $orientation
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
if {[llength $no_twin] > 0} {
  error "scan_swap: [llength $no_twin] flops have no scan twin: [lrange $no_twin 0 9]"
}

# Put the test enable of every clock gate on scan_en
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable_net} {
      $test_enable disconnect
      $test_enable connect $scan_enable_net
      incr gates
    }
  }
}
puts "scan_swap: $swapped flops swapped for scan flops, $gates clock gates moved onto $scan_enable_port"
