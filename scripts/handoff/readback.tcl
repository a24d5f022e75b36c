foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_SDC_OUT)
