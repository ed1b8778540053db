foreach lef $::env(ESTIMATE_LEFS) {
  read_lef $lef
}
foreach library $::env(ESTIMATE_LIBERTY) {
  read_liberty $library
}
read_def $::env(ESTIMATE_DEF)

# wire resistance and capacitance from the kit's platform, at one corner for all
source $::env(ESTIMATE_RC_TCL)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
