# The macros' models of the corner are read ahead of the cells', and the
# block's model is then written as the tile's is.
foreach library $::env(VIEW_MACRO_LIBS) {
  read_liberty $library
}
source [file join [file dirname [info script]] .. lib views.tcl]
puts "liberty: done"
