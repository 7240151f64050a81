# Hulun-XMV flow settings, by stage

DESIGN_NAME = xmv
BUILD_DIR ?= build/flow
RESULTS_DIR ?= $(BUILD_DIR)/results
NUM_CORES ?= 8

# platform
PLATFORM_DIR ?= build/platform/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MACRO_NAMES = fakeram7_128x64 fakeram_256x128
MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)

# Vt flavours: the first gives the flops, tie cells and clock buffers. RVT is left out.
ASAP7_USE_VT = LVT SLVT
VT_TAGS = $(patsubst %VT,%,$(ASAP7_USE_VT))
PRIMARY_VT_TAG = $(firstword $(VT_TAGS))
SC_LEFS = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# Liberty by corner: slow is SS (WC), fast is FF (BC); the SRAMs have one typical view for both
corner_libs = $(foreach vt,$(ASAP7_USE_VT),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
CORNERS = slow fast
SLOW_LIB_FILES = $(call corner_libs,SS) $(MACRO_LIBS)
FAST_LIB_FILES = $(call corner_libs,FF) $(MACRO_LIBS)

# The port driver named by the specification is an RVT buffer: its Liberty is read for
# timing only and its cells are never used.
DRIVER_LIB_SLOW = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
DRIVER_LIB_FAST = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# The platform's own list. DFFHQx4 has no scan twin, so it stays out even when the list is
# given on make's command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
override DONT_USE_CELLS += DFFHQx4_ASAP7_75t_*

# synthesis, at the slow corner; the kit calls SS worst case (WC)
CORNER = WC
CORNER_LIB_TAG = $(patsubst WC,SS,$(patsubst TC,TT,$(patsubst BC,FF,$(CORNER))))
SYNTH_LIB_FILES = $(call corner_libs,$(CORNER_LIB_TAG)) $(MACRO_LIBS)
DFF_LIB_FILE = $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(ASAP7_USE_VT))_$(CORNER_LIB_TAG)_nldm_220123.lib
ADDER_MAP_FILE =
SYNTH_ARGS = -noabc
ABC_AREA = 0
TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_$(PRIMARY_VT_TAG) L
TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_$(PRIMARY_VT_TAG) H
MIN_BUF_CELL_AND_PORTS = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG) A Y
ABC_DRIVER_CELL = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
ABC_LOAD_IN_FF = 3.898
SDC_FUNC = constraints/xmv_func.sdc
SDC_SHIFT = constraints/xmv_shift.sdc

# floorplan
CORE_UTILIZATION = 46
CORE_ASPECT_RATIO = 2.5
CORE_MARGIN = 1.08
# outline fixed at RTL freeze (um): die 328.914 x 132.840
CORE_WIDTH = 326.754
CORE_HEIGHT = 130.680
PLACE_SITE = asap7sc7p5t
MACRO_HALO = 2.0
TAP_CELL_NAME = TAPCELL_ASAP7_75t_$(PRIMARY_VT_TAG)
TAP_DISTANCE = 25
PIN_ORDER_FILE = flow/xmv.pins
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
PIN_LAYER_HORIZONTAL = M4
PIN_LAYER_VERTICAL = M5

# placement
PLACE_DENSITY = 0.62
PLACE_PAD = 1
SCAN_FLOP_PATTERN = SDFH*
PLACE_IMAGE ?= runs/xmv_place.png
ROUTING_ADJUSTMENT = 0.25

# clock tree and routing. The margins (ps) cover the step from estimated to extracted wires.
HOLD_MARGIN = 20
SETUP_MARGIN = 15
# Clock slew target (ps) at the slow corner on placement estimates. In R5 the slow corner read
# 1.4 times the typical one, and extraction at most 1.2 times the typical estimate, so 60 ps here
# keeps every clock pin near 50 ps at TT against the limit of 60.
CTS_SLEW_TARGET = 60
# Port registers are balanced to this much (ps) of the mean clock arrival at the slow corner on
# placement estimates, against the limit of 50 ps at every corner after extraction.
PORT_SKEW_TARGET = 35
MIN_CLOCK_LAYER = M4
# Detailed routing is most of the run and has the machine to itself.
ROUTE_CORES = 14
# ECO on the routed block, at extracted parasitics: margins (ps), and the clock slew target at
# the slow corner, the typical limit of 60 ps times the slow-to-typical ratio of 1.4 read on
# R5's clock nets. That ratio holds where the driver sets the slew. On leaves whose wire sets it,
# R6 read only 1.06, so the tree stage keeps leaf drivers beside their registers instead.
ECO_SETUP_MARGIN = 5
ECO_HOLD_MARGIN = 5
ECO_CLOCK_SLEW = 84
# The filler placer fills a gap only with cells of its neighbours' implant, so every Vt needs fillers.
FILL_CELLS = $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
ROUTE_IMAGE ?= runs/xmv_routed.png
GDS_ALLOW_EMPTY = fakeram.*
