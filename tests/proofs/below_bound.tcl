# Sign-off mutant 93, lane 0's below_bound taken in every cycle, run as yosys -c
yosys -import

set mutation $::env(MUTATION)
set max_steps $::env(MAX_STEPS)
set timeout $::env(SAT_TIMEOUT)

# Readers of below_bound in the weight solver
# The proof covers the value that clamp_2 takes in phase 5, so below_bound
# must have no reader but clamp_2's update mux.
read_slang --top weight_solver {*}$::env(RTL_FILES)
hierarchy -check -top weight_solver
yosys proc
select -set readers w:g_lane\[0\].u_lane.below_bound %co1 w:g_lane\[0\].u_lane.below_bound %d
select -assert-count 1 @readers
select -assert-count 1 @readers w:g_lane\[0\].u_lane.clamp_2 %co1:+\$mux\[A\] %i
select -clear
design -reset

# Checking harness
read_verilog -lib sim/fakeregfile_128x64.v
read_slang --top below_bound_check {*}$::env(RTL_FILES) tests/proofs/below_bound_check.sv
hierarchy -check -top below_bound_check
yosys proc
flatten
memory
opt_clean

# Free sums into det and bound, free RAM macros
# The property rests on when det and bound are written, not on their values,
# so the lane's sum and bound product become free inputs. This keeps the
# multipliers out of the SAT model. The statistics macros read as free data.
cutpoint w:u_solver.g_lane\[0\].u_lane.accumulated w:u_solver.g_lane\[0\].u_lane.second_product
cutpoint -blackbox
opt_clean

# Mutated pin
# below_bound's update is the mux whose A input holds the register, and its
# select S is phase == 3'd7.
select -set update w:u_mutant.below_bound %co1:+\$mux\[A\] t:\$mux %i
select -assert-count 1 @update
set cell [lindex [split [string trim [tee -q -s result.string select -list @update]] /] 1]
select -clear

switch $mutation {
  stuck1 {
    mutate -mode const1 -module below_bound_check -cell $cell -port S -portbit 0
  }
  stuck0 {
    mutate -mode const0 -module below_bound_check -cell $cell -port S -portbit 0
  }
  phase6 {
    # Bit 0 of the constant 3'd7 cleared, so the register is taken in phase 6
    select -set compare @update %ci1:+\$mux\[S\] %ci*:-\$dff t:\$eq %i
    select -assert-count 1 @compare
    set compare [lindex [split [string trim [tee -q -s result.string select -list @compare]] /] 1]
    select -clear
    mutate -mode const0 -module below_bound_check -cell $compare -port B -portbit 0
  }
  default {
    error "unknown mutation $mutation"
  }
}
opt_clean

# Temporal induction from the initial state
sat -tempinduct -prove check_ok 1 -maxsteps $max_steps -timeout $timeout -verify \
  -show rst -show lane_phase -show lane_solving -show lane_below_bound -show mutant_below_bound \
  -show u_solver.g_lane\[0\].u_lane.determinant -show u_solver.g_lane\[0\].u_lane.bound \
  -dump_vcd $::env(TRACE) below_bound_check
