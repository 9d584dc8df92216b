# Macros held since the frozen database

# Usage: openroad -no_init -exit scripts/macros_held.tcl with FROZEN and
# ODB, the frozen and the ECO database, in the environment.
foreach name {FROZEN ODB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "macros_held: FAIL no database $name to read"
    exit 1
  }
}

# note each macro's master, place, orientation and status
proc macro_places {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set places {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  odb::dbDatabase_destroy $db
  puts "macros_held: [dict size $places] macros in $path"
  return $places
}
set frozen [macro_places $::env(FROZEN)]
set eco [macro_places $::env(ODB)]

# compare them
set failures 0
dict for {name place} $frozen {
  if {![dict exists $eco $name]} {
    puts "macros_held: FAIL $name is gone"
    incr failures
  } elseif {[dict get $eco $name] ne $place} {
    puts "macros_held: FAIL $name was $place, is [dict get $eco $name]"
    incr failures
  }
}
foreach name [dict keys $eco] {
  if {![dict exists $frozen $name]} {
    puts "macros_held: FAIL $name is new"
    incr failures
  }
}
if {![dict size $frozen]} {
  puts "macros_held: FAIL $::env(FROZEN) holds no macro"
  incr failures
}
if {$failures} {
  puts "macros_held: FAIL, $failures macros differ"
  exit 1
}
puts "macros_held: PASS, [dict size $frozen] macros where they were"
