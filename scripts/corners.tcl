# Setup is repaired at SS and hold at FF in the same session, so each corner's Liberty is read
# under its own name. The corner names are those that sign-off uses.
proc load_corners {} {
  define_corners SS FF
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner SS $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner FF $lib
  }
}
