# SLOW AND FAST CORNERS
define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
