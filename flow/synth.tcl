# Calpe-FDC synthesis (yosys -c)
yosys -import

set out $::env(SYNTH_DIR)
set liberty_args {}
foreach lib $::env(STD_LIBS) { lappend liberty_args -liberty $lib }
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) { lappend dont_use_args -dont_use $cell }

# Cell and macro views
foreach lib $::env(STD_LIBS) { read_liberty -overwrite -setattr liberty_cell -lib $lib }
set macros {}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend macros [file rootname [file tail $lib]]
}

# RTL
set slang_args [list --top $::env(DESIGN) --keep-hierarchy --ignore-assertions]
foreach macro $macros { lappend slang_args --blackboxed-module $macro }
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# Keep the top-level units as modules until mapping, so that cells can be counted per unit
foreach unit [tee -q -s result.string select -list-mod $::env(DESIGN)/t:* %n] {}
foreach module [tee -q -s result.string select -list-mod =A:* %n =A:liberty_cell %d] {}
hierarchy -top $::env(DESIGN)
synth -top $::env(DESIGN) -run :fine -noabc
