# Calpe-FDC synthesis, run as yosys -c
yosys -import

set design $::env(DESIGN)
set out $::env(SYNTH_DIR)
set liberty_args {}
foreach lib $::env(STD_LIBS) { lappend liberty_args -liberty $lib }
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) { lappend dont_use_args -dont_use $cell }

# Cell and macro views
foreach lib [concat $::env(STD_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set slang_args [list --top $design --keep-hierarchy --ignore-assertions --threads $::env(THREADS)]
foreach lib $::env(MACRO_LIBS) { lappend slang_args --blackboxed-module [file rootname [file tail $lib]] }
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Register arrays as plain flops
# Mapped before any optimisation, each element keeps its RTL name
# (words[3][22]). Left to synth, an array merges into one wide register
# (words[0][100]) that the sign-off comparison can't pair with the RTL.
yosys proc
memory_collect
memory_map

# Top-level units
# slang names each instance's module TYPE$top.path, so a unit is a module one level below the top.
set units {}
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
  if {[regexp "^\\S+\\\$$design\\.(\[^.\]+)\$" $module -> instance]} { lappend units $instance $module }
}
foreach {instance module} $units { setattr -mod -set keep_hierarchy 1 $module }
flatten

# Generic synthesis, no adder cells
# Plain adders: the Kogge-Stone map gave 165k cells against 117k, and the
# timing it buys is recovered by repair at placement.
# No register joins a ROM's read port: the seed table's address register
# moved behind the table, and the sign-off comparison with the RTL then
# failed in random runs on the solver's reciprocal.
synth -top $design -noabc -nordff
opt -purge

# Registers keep their RTL names
splitnets
yosys rename -wire t:*DFF*

# Flops and logic, LVT at the slow corner
dfflibmap -liberty $::env(SEQ_LIB) {*}$dont_use_args
opt
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -D $::env(ABC_DELAY_PS) -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# Cells per unit, before the units are flattened
set report [open $out/units.txt w]
foreach {instance module} $units { puts $report "$instance $module" }
close $report
tee -q -o $out/stat_units.json stat -json {*}$liberty_args

# Flat netlist
setattr -mod -unset keep_hierarchy A:keep_hierarchy
flatten
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y
tee -o $out/synth_check.txt check -mapped
tee -o $out/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $out/$design.v
