# Parasitics of a routed database, extracted in a session of its own
foreach variable {EXTRACT_ODB EXTRACT_SPEF RCX_RULES} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    utl::error FLW 985 "Extraction: $variable is not set."
  }
}
foreach file [list $::env(EXTRACT_ODB) $::env(RCX_RULES)] {
  if {![file isfile $file]} {
    utl::error FLW 985 "Extraction: no $file."
  }
}

read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file delete $::env(EXTRACT_SPEF)
write_spef $::env(EXTRACT_SPEF)
if {![file isfile $::env(EXTRACT_SPEF)] || [file size $::env(EXTRACT_SPEF)] == 0} {
  utl::error FLW 985 "Extraction: no SPEF written to $::env(EXTRACT_SPEF)."
}
utl::info FLW 985 "Parasitics of $::env(EXTRACT_ODB) written to $::env(EXTRACT_SPEF)."
