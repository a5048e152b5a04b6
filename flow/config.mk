# ==============================================================================
# config.mk    ORFS settings for the flat block scd
# ==============================================================================

SCD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export SCD_ROOT
export SCD_FLOW                = $(SCD_ROOT)/flow
export SCD_SDC                 = $(SCD_ROOT)/constraints/scd.sdc

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export PLATFORM                = asap7
export DESIGN_NAME             = scd_top
export DESIGN_NICKNAME         = scd
export NUM_PATTERNS           ?= 8
export VERILOG_FILES          ?= $(sort $(wildcard $(SCD_ROOT)/rtl/*.sv))
export VERILOG_TOP_PARAMS      = NUM_PATTERNS $(NUM_PATTERNS)
export SDC_FILE                = $(SCD_SDC)

export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The register file has no layout, so the GDS merge must accept its empty cell.
export GDS_ALLOW_EMPTY         = fake.*

# ------------------------------------------------------------------------------
# Corners and threshold voltages
# ------------------------------------------------------------------------------

# The first flavour named gives the flops and the clock buffers.
export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC
export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE   = $(SCD_FLOW)/rc.tcl

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export ABC_CLOCK_PERIOD_IN_PS  = 941

# The Chase engine's table and pattern loops unroll past slang's default
# limit of 4000 iterations.
export SYNTH_SLANG_ARGS        = --unroll-limit=100000

# The stock adder map (FAx1, HAxp5) and the generic ABC pass give slow logic
# at this clock, so adders are left to the Liberty-driven ABC run.
export ADDER_MAP_FILE         :=
export SYNTH_ARGS              = -noabc

# The kernels' field tables (256 entries of up to 17 bits) are constant and
# map to logic, so they pass the check on inferred memory size.
export SYNTH_MEMORY_MAX_BITS   = 8192

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# At 54% starting utilisation the scan-inserted synthesis asks for a die
# 143.15 um wide. The outline fixed at RTL freeze is 143.640 um wide. The height is exactly 1.6
# times the width, and the core margin is eight rows.
export DIE_WIDTH              ?= 143.640
export DIE_HEIGHT              = $(shell awk 'BEGIN { printf "%.3f", $(DIE_WIDTH) * 1.6 }')
export CORE_MARGIN_UM          = 2.160
export DIE_AREA                = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA               = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) \
                                 $(shell awk 'BEGIN { printf "%.3f %.3f", $(DIE_WIDTH) - $(CORE_MARGIN_UM), $(DIE_HEIGHT) - $(CORE_MARGIN_UM) }')

export FOOTPRINT_TCL           = $(SCD_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL      = $(SCD_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL     = $(SCD_FLOW)/macros.tcl
export TAPCELL_TCL             = $(SCD_FLOW)/tapcell.tcl
export PDN_TCL                 = $(SCD_FLOW)/pdn.tcl

# Rows stop 1.08 um (20 sites, four rows) short of every register file, so
# that no cell stands against a pin edge.
export MACRO_ROWS_HALO_X       = 1.080
export MACRO_ROWS_HALO_Y       = 1.080

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# A target close to the starting utilization spreads the cells over the
# whole core. At 0.62 the bins ranged from 0.23 to 0.78 at detailed placement,
# and the hold buffers of the clock tree then pushed 88 bins over 0.80.
export PLACE_DENSITY           = 0.57
export POST_GLOBAL_PLACE_TCL   = $(SCD_FLOW)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export CTS_BUF_LIST            = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# With insertion delay on, the builder puts the clock gates on a tree of their
# own and balances it against the ungated flops with delay chains, which
# spread the flops' latency over 357 ps in the first tree. Here the gates
# are clustered with the flops as ordinary sinks, and the gated subtrees are
# kept to similar depths.
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets \
                                 -buf_list {$(CTS_BUF_LIST)} \
                                 -no_insertion_delay -balance_levels
# Clock gates whose flops spread over more than 60 um or number more than
# 128 are cloned by region and placed at the centre of their flops before
# the tree, so that the fan-out lies in the shared tree.
export PRE_CTS_TCL             = $(SCD_FLOW)/clock_gates.tcl
export POST_CTS_TCL            = $(SCD_FLOW)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
# Hold repair aims 5 ps past the constraints' own 8 ps of hold uncertainty.
# At 15 ps, 8,200 functional endpoints (mostly stage-to-stage copies of the
# Chase magnitudes, median slack +5.7 ps at FF) asked for a buffer each.
export HOLD_SLACK_MARGIN       = 5
# Setup repair after the tree and after global routing aims 30 ps past zero,
# and slew repair keeps 20% below each limit. In run fp-ends the global
# routing stage ended at +0.1 ps and 279 slew misses, and the routed block
# read -54.6 ps and 1,514 slew misses at sign-off.
export SETUP_SLACK_MARGIN      = 30
export SLEW_MARGIN             = 20

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL    = $(SCD_FLOW)/route.tcl
export MIN_ROUTING_LAYER       = M2
export MIN_CLK_ROUTING_LAYER   = M5
export MAX_ROUTING_LAYER       = M7
