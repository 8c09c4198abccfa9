# The antenna diode cell and its signal pin, for the scripts that place diodes
set diode [[ord::get_db] findMaster $::env(PARTITION_DIODE_CELL)]
set diode_pin [lindex [lmap mterm [$diode getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  $mterm getName
}] 0]
