read_db $::env(ECO_START_ODB)
set file [open $::env(ECO_NAMES) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $file [string map {\\ {}} [$inst getName]]
}
close $file
