# Arbon-EKD layout dump for the picture

source flow/settings.tcl
set database [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "$build_dir/4_place.odb"}]
set dump [expr {[info exists ::env(IMAGE_DUMP)] ? $::env(IMAGE_DUMP) : "[file rootname $database]_image.txt"}]
read_db $database
set block [ord::get_db_block]

# Label named cells by their top-level instance
# Synthesis flattens the units and keeps names only on flops, and the repair
# steps add unnamed buffers, so every other cell is labelled later from its
# nets. Names without a hierarchy and without a Yosys cell suffix are unnamed.
set cells {}
set label [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(g_lane\\\[\d+\\\]\.[^.]+|[^.]+)\.} $name -> prefix]} {
    dict set label $inst [string map {\\ {}} $prefix]
  } elseif {[string first {$} $name] >= 0} {
    dict set label $inst top
  }
  lappend cells $inst
}
puts "image: [llength $cells] cells, [dict size $label] named"

# Collect the signal nets of low fanout
# Clock, reset and broadcast nets reach many units and would spread one
# label over all of them, so nets above the fanout limit are left out.
set fanout_limit 12
set neighbours [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set members {}
  foreach iterm [$net getITerms] {
    lappend members [$iterm getInst]
  }
  if {[llength $members] < 2 || [llength $members] > $fanout_limit} {
    continue
  }
  foreach inst $members {
    dict lappend neighbours $inst {*}$members
  }
}

# Spread the labels outward one net at a time
# Each unlabelled cell takes the most frequent label among its neighbours
# labelled in earlier waves. The SRAM clock gates are left out as sources
# because their enables come from the writer and the reader alike.
set frontier {}
dict for {inst unit} $label {
  if {![string match u_sram* $unit]} {
    lappend frontier $inst
  }
}
set wave 0
while {[llength $frontier] > 0} {
  set votes [dict create]
  foreach inst $frontier {
    if {![dict exists $neighbours $inst]} {
      continue
    }
    set unit [dict get $label $inst]
    foreach other [dict get $neighbours $inst] {
      if {![dict exists $label $other]} {
        dict incr votes $other,$unit
      }
    }
  }
  set best [dict create]
  dict for {key count} $votes {
    lassign [split $key ,] inst unit
    if {![dict exists $best $inst] || $count > [lindex [dict get $best $inst] 1]} {
      dict set best $inst [list $unit $count]
    }
  }
  set frontier {}
  dict for {inst choice} $best {
    dict set label $inst [lindex $choice 0]
    lappend frontier $inst
  }
  incr wave
}
puts "image: [dict size $label] cells labelled after $wave waves"

# Write outlines, macros, cells and pins in database units
set handle [open $dump w]
puts $handle "dbu [$block getDefUnits]"
puts $handle "database [file tail $database]"
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $handle "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $handle "macro [string map {\\ {}} [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach inst $cells {
  set unit [expr {[dict exists $label $inst] ? [dict get $label $inst] : "-"}]
  set box [$inst getBBox]
  puts $handle "cell $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  puts $handle "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write signal wire segments of a routed design, vias left out
set segments 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        puts $handle "wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        incr segments
      }
    }
  }
}
close $handle
puts "image: wrote $dump with $segments wire segments"
