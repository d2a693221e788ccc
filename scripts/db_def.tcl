foreach name {INPUT OUTPUT} {
  if {![info exists ::env($name)]} {
    puts stderr "db_def: $name is not set"
    exit 1
  }
}
read_db $::env(INPUT)
write_def $::env(OUTPUT)
