foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# the via resistances of the platform's wire values, which need the library's units
read_liberty $::env(CHECK_LIB)
source $::env(CHECK_RC)

extract_parasitics -ext_model_file $::env(CHECK_RULES)
write_spef $::env(CHECK_SPEF)
