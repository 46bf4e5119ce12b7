suppress_message STA 1212
foreach lib $::env(LIBS_TT) {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Placement estimates stand in for extracted parasitics until the level is
# routed.
estimate_parasitics -placement -spef_file $::env(SPEF)
