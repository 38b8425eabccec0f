# CORNERS
# Repair sees the slow corner for setup and the fast corner for hold.
proc read_corners {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
  }
}
