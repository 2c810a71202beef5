# Pin and outline comparison

# Compare the pins, die and core of two databases, such as release 1.0's
# power-grid database and release 1.1's final one, and fail on a difference
set databases [list $::env(PINS_FROM) $::env(PINS_TO)]
set listings {}
foreach database $databases {
  if {![file exists $database]} {
    puts "compare_pins: FAIL missing $database"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set block [[$db getChip] getBlock]

  # List each pin shape by port, layer and box, then the die and core
  set shapes {}
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [$term getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]
  lappend shapes [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  lappend shapes [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  puts "compare_pins: $database has [expr {[llength $shapes] - 2}] pin shapes"
  lappend listings [lsort $shapes]
}

# Report every shape that only one of them has
lassign $listings first second
set differences 0
foreach shape $first {
  if {[lsearch -exact $second $shape] < 0} {
    puts "compare_pins: only in [lindex $databases 0]: $shape"
    incr differences
  }
}
foreach shape $second {
  if {[lsearch -exact $first $shape] < 0} {
    puts "compare_pins: only in [lindex $databases 1]: $shape"
    incr differences
  }
}
if {$differences > 0} {
  puts "compare_pins: FAIL $differences pin shapes, die or core differ"
  exit 1
}
puts "compare_pins: PASS pins, die and core are equal"
