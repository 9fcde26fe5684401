read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# one cell off its supply
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(STAGE_OUTPUT)
