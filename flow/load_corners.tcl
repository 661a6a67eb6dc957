# Slow and fast corners with LVT and SLVT cells, then the stage's database
# Liberty goes first: read after the database, its cells find no layout in the tree builder.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {LVT SLVT} {
      read_liberty -corner $corner [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
    }
  }
  foreach lib $::env(MACRO_LIBS) { read_liberty -corner $corner $lib }
}
read_db $::env(STAGE_IN)
set_thread_count $::env(THREADS)

# Wire parasitics
# The platform gives M8 and M9 no resistance, so they take the extraction rules' values.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
