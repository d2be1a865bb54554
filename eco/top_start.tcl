# The sign-off reader cannot open the router's database schema, so the top's release 1.0 database
# is read back from its final DEF and written in the reader's own.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(START_DEF)
write_db $::env(START_DATABASE)
