# Slow and fast corners of the top, with the slice views of each

proc read_top_corners {} {
  define_corners slow fast
  read_corner_libraries SS slow
  read_corner_libraries FF fast
  read_liberty -corner slow $::env(SLICE_LIB)
  read_liberty -corner fast $::env(SLICE_FAST_LIB)
}
