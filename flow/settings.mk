# Calpe-FDC flow settings

DESIGN := calpe_fdc
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS := 8
# Detailed routing takes most of the run, and gets the cores that the other stages leave to side jobs
ROUTE_THREADS := 10
# At 10 threads the detailed route peaked at 47.8 GB (R1), 48.9 GB (A2) and 45.5 GB (X2), so it asks
# for 52 GB of free memory and swap together, the highest peak plus 3 GB for the system and make.
# When less is free, scripts/route_memory.py adds the missing swap as the file below (root only),
# or stops the flow. An empty ROUTE_SWAP_FILE leaves the swap alone.
ROUTE_MEMORY_GB := 52
ROUTE_SWAP_FILE := /var/cache/calpe-route.swap
# The router stops after passes 0 to 7 (-droute_end_iter 7 runs eight). In Q1 they left 6 markers
# after 199 minutes, and pass 8 (the stubborn-tiles pass) then ran for over an hour on them, as it
# took 70 minutes for 29 markers in R1.1a. The closing ECO routes the nets of the markers that are
# left again, with its own nets (Q2: 6 markers, 4 nets, route 2 h 50 min).
ROUTE_END_ITER := 7

# Synthesis
ABC_DELAY_PS := 943
DONT_USE_CELLS := DFFHQx4_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

# Floorplan (the L is the box less its north-east quarter)
BOX_WIDTH_UM := 264
BOX_HEIGHT_UM := 203
CORE_MARGIN_UM := 2.16
TARGET_UTILISATION := 52
UTILISATION_TOLERANCE := 4

# Macros
MACRO_HALO_UM := 1
PIN_STRIP_UM := 4
PIN_STRIP_DENSITY := 0.3
SOUTH_EAST_FREE_UM := 20
# Revision B's error-return channel, the east end of the south edge where its 23 err_ pins land
# (217.3 to 255.9 um) and their wires fan in: no spare or hold cell stands there
ERR_CHANNEL_LENGTH_UM := 48
ERR_CHANNEL_DEPTH_UM := 12

# Placement and routing
PLACE_DENSITY := 0.62
# Timing-driven global placement took 21 minutes at 171,000 cells against one minute without it, and is left off to keep CI short.
GLOBAL_TIMING_DRIVEN := 0
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
# Hold repair at global route (flow/route.tcl), against 6 ps of hold slack at sign-off
HOLD_MARGIN_PS := 12
HOLD_SETUP_MARGIN_PS := 0
SI_HOLD_MARGIN_PS := 16
# Hold repair of the closing ECO (flow/close_hold.tcl), on the routed wires: 1 ps over the 6 ps goal
# for sign-off's own extraction, and 5 ps of setup left on the path at SS
CLOSE_HOLD_TARGET_PS := 7
CLOSE_HOLD_SETUP_MARGIN_PS := 5
# Other loads of a buffered net are repaired under the target plus this, since the net's new wire
# took 2.8 ps from one in trial E19
CLOSE_HOLD_SIBLING_PS := 4
# Repair rounds at most, each on the timing that the last round's buffers leave
CLOSE_HOLD_ROUNDS := 3

# Scan
SCAN_CHAINS := 16
SYNCHRONISERS := u_reset.*
# Reordering by clock leaf after the tree (scripts/scan_restitch.py): members of one leaf more than
# this many places apart along the placement-ordered chain form separate runs
SCAN_RUN_GAP := 60

# Spare cells for metal fixes (scripts/spares.py), after the clock tree and its hold repair
# Groups start on a grid of this pitch, whose cells lie at most 0.71 pitch = 22.6 um from a grid
# point, and more groups are added until every standard cell is within the reach of one.
SPARE_PREFIX := spare_
SPARE_PITCH_UM := 32
SPARE_REACH_UM := 25
# A tie cell serves two spares, at most six input pins; the spare check allows eight
SPARE_TIE_SINKS := 8
