read_db $env(POWER_DB)
foreach lib $env(POWER_LIBS) {
  read_liberty $lib
}
read_sdc $env(POWER_SDC)
source $env(RC_SCRIPT)

# PARASITICS
# A routed database comes with its extracted parasitics. Before routing, they are estimated from placement.
if {$env(POWER_SPEF) ne ""} {
  read_spef $env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# ACTIVITY
read_saif -scope $env(POWER_SCOPE) $env(POWER_SAIF)
report_activity_annotation
report_power -digits 6
