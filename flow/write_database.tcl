# Routed DEF as a database

foreach lef $::env(STAGE_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
write_db $::env(STAGE_ODB)
puts "database: wrote $::env(STAGE_ODB)"
