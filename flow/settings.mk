# Calpe-FDC flow settings

DESIGN := calpe_fdc
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS := 8

# Synthesis
CLOCK_PERIOD_PS := 943
ABC_DELAY_PS := 943
DONT_USE_CELLS := DFFHQx4_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

# Floorplan: the L is the box less its north-east quarter
BOX_WIDTH_UM := 200
BOX_HEIGHT_UM := 154
CORE_MARGIN_UM := 2.16
TARGET_UTILISATION := 52
UTILISATION_TOLERANCE := 4

# Macros
MACRO_HALO_UM := 1
PIN_STRIP_UM := 4
PIN_STRIP_DENSITY := 0.3
SOUTH_EAST_FREE_UM := 20

# Placement
PLACE_DENSITY := 0.62

# Scan
SCAN_CHAINS := 16
