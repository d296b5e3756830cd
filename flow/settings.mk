# Flow settings

# Design
DESIGN_JSON ?= design.json
TOP ?= salina_rb6
TOP_PARAMS ?= NUM_LAYERS=6
FLOW_BUILD ?= build/flow
THREADS ?= 8

# Kit and platform
KIT_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF ?= $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF ?= $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_MACROS ?= RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
SRAM_LEFS ?= $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/lef/$(macro).lef)
SLOW_CORNER ?= slow_1p08V_125C
FAST_CORNER ?= fast_1p32V_m40C
SRAM_FAST_CORNER ?= fast_1p32V_m55C
# Standard cells: the platform's Liberty, which every stage from synthesis on, sign-off and the views read, so that
# every stage repairs against the tables that sign off. The kit's own copy is a later revision (0.1.4) with other
# tables.
CELL_LIB_DIR ?= $(PLATFORM_DIR)/lib
SLOW_LIBS ?= $(CELL_LIB_DIR)/sg13g2_stdcell_$(SLOW_CORNER).lib \
             $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_$(SLOW_CORNER).lib)
FAST_LIBS ?= $(CELL_LIB_DIR)/sg13g2_stdcell_$(FAST_CORNER).lib \
             $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_$(SRAM_FAST_CORNER).lib)
RC_TCL ?= $(PLATFORM_DIR)/setRC.tcl

# Constraints
SDC_FUNC ?= constraints/salina_rb.func.sdc
SDC_SHIFT ?= constraints/salina_rb.shift.sdc

# Synthesis
CLOCK_PERIOD_PS ?= 7142
# ABC knows no wires, fanout trees or OCV, and at the full period it builds paths that fill the cycle
ABC_TARGET_PS ?= 4500
ABC_DRIVER ?= sg13g2_buf_4
ABC_LOAD_PF ?= 0.010
KEEP_CELLS ?= sg13g2_slgcp_1 sg13g2_dllrq_1
DONT_USE ?= sg13g2_sighold sg13g2_antennanp sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 \
            sg13g2_decap_4 sg13g2_decap_8 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1
SYNTH_DONT_USE ?= $(DONT_USE) sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# Floorplan
CORE_UTILIZATION ?= 0.53
SCAN_FLOP_MAP ?= sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                 sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
# The tree, repair and antenna cells of routed run r11 brought the standard-cell area to 1,422,431 um2, 18.4% over
# the 1,201,069 um2 of its synthesis with scan flops
TREE_REPAIR_ALLOWANCE ?= 0.18
PAIR_GAP ?= 20
MACRO_HALO ?= 4
REGION_MAX_DENSITY ?= 0.65
# At six layers an even density in every band left channels of 83 um, and the lanes spread their arithmetic over
# the strips and the whole column (placed setup -6.6 ns inside the lanes)
SOUTH_BAND_DENSITY ?= 0.55
CORRIDOR_WIDTH ?= 30
SITE ?= CoreSite
TRACK_PITCH_X ?= 0.48
TRACK_PITCH_Y ?= 0.42
SIDE_PIN_LAYER ?= Metal3
EDGE_PIN_LAYER ?= Metal4

# Scan
SCAN_CHAINS ?= 8
# Before the tree, the stitch stage's repair times each clock gate's clock pin this much (ns) ahead of the
# registers. In routed run r4 at the slow corner, the gates' early clock arrival led the registers' mean late
# arrival by 0.71 ns on average over 234 gate copies, and by 0.72 to 0.87 ns on the failing gating checks.
CLOCK_GATE_LEAD ?= 0.8

# Power grid
SUPPLY_LAYERS ?= Metal1 Metal5 TopMetal1

# Placement
MIN_ROUTING_LAYER ?= Metal2
MAX_ROUTING_LAYER ?= Metal5
PLACE_DENSITY ?= 0.60
# Global placement stops at this overflow. With the timing-driven repair kept virtual (flow/place.tcl), 0.15 left
# the stitch stage's repair at -0.025 ns and 0.10 at -0.687 ns after its first round (run r15). The legalizer then
# moved cells by 9 um on average.
GPL_OVERFLOW ?= 0.15
# Legalization searches this far (um, x and y). A cell outside every region that global placement or repair leaves
# among the lane regions finds its nearest free row at the lane band's edge, over the default 100 rows away
# (DPL-0036 on the retire word's cells and on a repair buffer).
DPL_MAX_DISPLACEMENT ?= 600 1300
# SRAM pin cells. The inputs' slew limit is 0.595 ns at the slow corner, and sign-off extracts about 12% more
# capacitance there than placement estimates, so the pin buffers aim at half the limit.
SRAM_PIN_ROWS ?= 4
SRAM_PIN_BUFFERS ?= sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
SRAM_PIN_MAX_SLEW ?= 0.30
SRAM_DRIVER_REACH ?= 20
SRAM_TIE_SPAN ?= 12
SRAM_TIE_MAX_LOADS ?= 4

# Clock tree
CLOCK_WIRE_LAYER ?= Metal4
CLOCK_TRUNK_BUFFER ?= sg13g2_buf_16
CLOCK_TRUNK_SPACING ?= 700
CLOCK_CHANNEL_MIN_HEIGHT ?= 50
CTS_ROOT_BUFFER ?= sg13g2_buf_16
CTS_BUFFERS ?= sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# Tree buffers are sized down to this edge at the slow corner (ns). The clock slew limit is 0.15 ns at typical, and
# release 1.0's slowest clock pin had 0.064 ns at slow.
CLOCK_TREE_MAX_SLEW ?= 0.10
CTS_CLUSTER_SIZE ?= 8
CTS_CLUSTER_DIAMETER ?= 60
CTS_BUFFER_DISTANCE ?= 250
HOLD_MARGIN ?= 0.05
ECO_BUFFER ?= sg13g2_buf_4

# ECO rounds. The stage times each round with sign-off's views and corners: the same Liberty as every other stage,
# and the nominal extraction with every capacitance scaled by 1.12 at slow and 0.88 at fast. So timed, routed run r4
# read within 1 ps of sign-off on its data paths, slews and loads.
ECO_ROUNDS ?= 3
ECO_SLOW_LIBS ?= $(SLOW_LIBS)
ECO_FAST_LIBS ?= $(FAST_LIBS)
ECO_RC_SCALE_SLOW ?= 1.12
ECO_RC_SCALE_FAST ?= 0.88
# A round ends clean with every endpoint above these margins. Its setup repair aims higher, because the reroute of
# the changed nets took 0.057 ns off the resizer's estimate in r6's first round.
ECO_SETUP_MARGIN ?= 0.02
ECO_HOLD_MARGIN ?= 0.02
ECO_REPAIR_MARGIN ?= 0.08
# A driver on a failing path with a slower edge than this at the slow corner is sized up or buffered before repair.
# On r7's worst path two drivers had edges of 1.19 and 0.66 ns, and no other stage more than 0.31 ns.
ECO_DRIVER_SLEW ?= 0.5
ECO_DRIVER_BUFFER ?= sg13g2_buf_8
# A macro's pins are held to 97% of its slew and capacitance limits, since mending one pin's net reroutes its
# neighbours too. The standard cells' limits (2.5 ns, 0.3 pF) stand as they are.
ECO_LIMIT_MARGIN ?= 0.03
CLOCK_ROUTING_LAYERS ?= Metal3-Metal5

# Global route. The lane pair channels are open only at their ends, so their horizontal capacity there decides
# the route. Metal3 and Metal5 keep most of their tracks, and Metal2 stays clear for the detailed router.
GRT_ADJUST_METAL2 ?= 0.65
GRT_ADJUST_METAL3 ?= 0.3
GRT_ADJUST_METAL4 ?= 0.1
GRT_ADJUST_METAL5 ?= 0.0

# Detailed route
DRT_END_ITERATION ?= 64
RCX_RULES ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# Fill and stream out
FILL_CELLS ?= sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
STREAM_GDS ?= $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
              $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/gds/$(macro).gds)
KLAYOUT_TECH ?= $(PLATFORM_DIR)/sg13g2.lyt
KLAYOUT_MAP ?= $(PLATFORM_DIR)/sg13g2.map
# The SRAM LEFs also define the bit-cell kit's edge cells, which have no layout of their own and no instance here
GDS_ALLOW_EMPTY ?= RM_IHPSG13_1P_BITKIT_.*
CLOCK_TILE_COLUMNS ?= 8
CLOCK_TILE_ROWS ?= 12
CLOCK_TILE_MIN_SINKS ?= 4
MAX_DATA_SLEW ?= 0.6
CLOCK_BALANCE_BUFFER ?= sg13g2_buf_2
CLOCK_BALANCE_BUFFER_DELAY ?= 0.12
CLOCK_BALANCE_MAX_BUFFERS ?= 8
CLOCK_BALANCE_ROUNDS ?= 4
CLOCK_BALANCE_STEP ?= 0.15
# Balancing aims each branch at the latest branch less the lead that it may keep (specification, Clocks). The skew
# limit is 0.6 ns; release 1.0 signed off at 0.353 ns with every branch aimed at the latest one, which is the
# branch step above and the spread inside the branches. A lead of 0.15 ns keeps 0.097 ns of that limit. A branch
# keeps the lead only where each data input of its sinks has the lead and 0.85 ns more of setup slack with ideal
# clocks when the tree is built: propagated clocks took up to 0.32 ns of that from a balanced tree, global routing
# read 0.16 ns worse than the tree stage in release 1.0, and the repair after the tree and the ECO need the rest.
CLOCK_BALANCE_LEAD ?= 0.15
CLOCK_BALANCE_SETUP_RESERVE ?= 0.85
# Repair buffers long wires only past this length. A buffer that repair puts on a net's straight line across an SRAM
# lands at the SRAM's edge, and global routing then cannot take the net around the SRAM.
MAX_WIRE_LENGTH ?= 1500
