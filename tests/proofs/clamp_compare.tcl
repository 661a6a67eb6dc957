# Sign-off mutant 18, one bit of the forward FFT's clamp compare held at 0, run as yosys -c
yosys -import

set bit $::env(STUCK_BIT)

read_verilog -lib sim/fakeregfile_64x64.v
read_slang --top fft_forward {*}$::env(RTL_FILES)
hierarchy -check -top fft_forward
yosys proc

# stage7_re > 13'sd511 alone as a module
# The cell is found before memory merges stage7_re into its driver's name.
select -set compare fft_forward/w:stage7_re %co1:+\$gt\[A\] fft_forward/t:\$gt %i
select -assert-count 1 @compare
dump @compare
memory
submod -copy -name clamp_compare @compare
select -clear
hierarchy -top clamp_compare
copy clamp_compare clamp_compare_mutant

select -assert-count 1 clamp_compare_mutant/t:\$gt
set cell [lindex [split [string trim [tee -q -s result.string select -list clamp_compare_mutant/t:\$gt]] /] 1]
mutate -mode const0 -module clamp_compare_mutant -cell $cell -port A -portbit $bit

# Every one of the 8192 operand values
miter -equiv -flatten -make_assert clamp_compare clamp_compare_mutant clamp_miter
hierarchy -top clamp_miter
sat -verify -prove-asserts -show-ports clamp_miter
