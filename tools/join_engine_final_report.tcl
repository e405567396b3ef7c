# EXTRACTION WITH ROUTER VIOLATIONS
# The top still ends detailed routing with violations in the central spine. Its final extraction keeps the
# parasitics despite them, so that the views, the GDS and sign-off can be written and every miss measured.
rename extract_parasitics extract_parasitics_strict
proc extract_parasitics {args} {
  extract_parasitics_strict -allow_connection_faults {*}$args
}
