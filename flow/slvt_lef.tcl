# SLVT masters for timing repair, added to the placed database
read_db $::env(STAGE_IN)
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
write_db $::env(STAGE_OUT)
