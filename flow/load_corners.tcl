# The stage's database, then slow and fast corners with LVT and SLVT cells
read_db $::env(STAGE_IN)
set_thread_count $::env(THREADS)

# SLVT masters join the database at the first stage that repairs timing
# They must be there before Liberty is read, or their cells are marked dont_use for want of a layout.
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {LVT SLVT} {
      read_liberty -corner $corner [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
    }
  }
  foreach lib $::env(MACRO_LIBS) { read_liberty -corner $corner $lib }
}

# Wire parasitics
# The platform gives M8 and M9 no resistance, so they take the extraction rules' values.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
