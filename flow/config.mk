# Flow settings of tcc_chip

flow_dir := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME     = tcc_chip
export DESIGN_NICKNAME = tcc
export PLATFORM        = ihp-sg13g2

# Kit views
sram_dir    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
io_dir      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
sram_macros := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# Pad views are listed here, so the platform must not add its own copies
export LOAD_ADDITIONAL_FILES = 0

export ADDITIONAL_LEFS = $(io_dir)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(foreach m,$(sram_macros),$(sram_dir)/lef/$(m).lef)

export ADDITIONAL_GDS = $(io_dir)/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                        $(foreach m,$(sram_macros),$(sram_dir)/gds/$(m).gds)

# Corners
export CORNERS = slow fast

export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(io_dir)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach m,$(sram_macros),$(sram_dir)/lib/$(m)_slow_1p08V_125C.lib)

export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(io_dir)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach m,$(sram_macros),$(sram_dir)/lib/$(m)_fast_1p32V_m55C.lib)

export LIB_FILES = $(SLOW_LIB_FILES)

# Input pads would otherwise be taken as buffers
export DONT_USE_CELLS = sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# Floorplan
# The core area is set from the netlist by the pre-floorplan hook.
export DIE_AREA = 0 0 2420 2420
export PRE_FLOORPLAN_TCL = $(flow_dir)/core_area.tcl

export MAKE_TRACKS   = $(flow_dir)/tracks.tcl
export FASTROUTE_TCL = $(flow_dir)/fastroute.tcl
export FOOTPRINT_TCL = $(flow_dir)/pads.tcl

export MACRO_PLACE_HALO    = 20 20
export MACRO_PLACEMENT_TCL = $(flow_dir)/floorplan.tcl
export PDN_TCL             = $(flow_dir)/pdn.tcl
export POST_PDN_TCL        = $(flow_dir)/pad_links.tcl

# Scan: flops swapped before the grid is built, chains stitched by location
export POST_FLOORPLAN_TCL    = $(flow_dir)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/after_global_place.tcl

# Place
# The crossbar at the elbow fans 207 bits out to ten trees. With a target
# density 0.2 above the least, global route overflowed there (113% on 15
# gcell edges), so the cells are spread more.
export PLACE_DENSITY_LB_ADDON = 0.1
export GPL_ROUTABILITY_DRIVEN = 1

# Timing-driven global placement
# Placed by wire length alone, the first-stage registers of the trees stood
# 180 um from their drivers on average and up to 600 um, pulled towards the
# second stage, and the longest of those nets missed the setup margin. The
# option is passed by itself, because the stock switch also removes every
# buffer of the netlist first.
export GPL_TIMING_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS = -timing_driven

# Spare clusters go into the legal rows once the chains are stitched, so that
# the tree, the repairs and their legalisation place round them. They stay
# out of release 1.0's crowded gcells at the elbow (SPARE_AVOID, x0 y0 x1 y1
# in um); release 2.0's tightest area, near (1700, 880), took no spare.
export POST_DETAIL_PLACE_TCL = $(flow_dir)/spares.tcl
export SPARE_RECIPE = $(flow_dir)/spare_cluster.txt
export SPARE_AVOID = 878.4 806.4 964.8 892.8

# Route
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Wire estimates
# Signal layers' capacitance fitted to sign-off's extraction, at each corner
export LAYER_PARASITICS_FILE = $(flow_dir)/wire_rc.tcl

# Power analysis
export PWR_NETS_VOLTAGES = VDD 1.08
export GND_NETS_VOLTAGES = VSS 0.0

# Clock tree
# The library's fanout limit of 8 binds the tree's leaves and its root alike.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160

# Repair after the tree runs in the hook, on the constraints read again, so that the port
# budgets see the built tree. The flow has dropped SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(flow_dir)/cts_repair.tcl
export CTS_REPAIR_SDC = $(RESULTS_DIR)/1_2_yosys.sdc

# Hold into the SRAMs needs a margin at the fast corner. Port inputs read about 0.12 ns
# less hold slack on the extracted layout than at global route, hence the extra 0.05.
export HOLD_SLACK_MARGIN = 0.15

# Setup is repaired to the release's margin of a tenth of the CLK period, 0.832 ns, and a
# little over it, since sign-off's extraction differs from the flow's by some tens of ps.
export SETUP_SLACK_MARGIN = 0.9

# Global route
# The routing capacity is set again before the route, and the stock antenna
# repair, which keeps no margin, gives way to the hook's.
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/route_layers.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(flow_dir)/route_antennas.tcl

# Detailed route
# Decap cells placed as fill on the routed release 1.1 layout broke no Metal1
# or Via1 rule of the kit's deck or of sign-off's (runs/decap_trial.rst).
# Here they go in before the detailed route, and the fill stage takes fill
# cells alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Decap cells take the free rows after the last repair and before the
# detailed route. The fill stage fills the gaps under four sites.
export PRE_DETAIL_ROUTE_TCL = $(flow_dir)/decap.tcl
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4

# The router can hold a net to a layer range; the hook that asks it stands
# with the tools' own files
export TIE_ROUTING_TCL = $(flow_dir)/../tools/tie_routing.tcl
