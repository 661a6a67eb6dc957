# Calpe-FDC flow settings

DESIGN := calpe_fdc
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS := 8
# Detailed routing takes most of the run, and gets the cores that the other stages leave to side jobs
ROUTE_THREADS := 10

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

# Placement and routing
PLACE_DENSITY := 0.62
# Timing-driven global placement took 21 minutes at 171,000 cells against one minute without it, and is left off to keep CI short.
GLOBAL_TIMING_DRIVEN := 0
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7

# Scan
SCAN_CHAINS := 16
SYNCHRONISERS := u_reset.*
