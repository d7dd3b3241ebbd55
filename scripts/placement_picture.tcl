# Placement picture of a routed block

# read the database named by ODB
read_db $env(ODB)

# drop the wiring from the copy in memory, because a session without a display cannot hide layers
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}

# save WIDTH pixels across to PNG; QT_QPA_PLATFORM=offscreen lets it run without a display
save_image -width $env(WIDTH) $env(PNG)
