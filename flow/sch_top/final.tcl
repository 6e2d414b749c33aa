# upper layer resistance
# The platform gives M8 and M9 no resistance, which stops the final
# report's drop analysis. The values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# notch obstructions
# The rectilinear outline gives the block system obstructions over the
# notch, which odb refuses to delete (ODB-1111), and the flow's report
# deletes every obstruction ahead of writing its DEF. Its delete skips them.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    odb::dbObstruction_destroy_any $obstruction
  }
}
