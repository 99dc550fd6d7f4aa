# Stub router layout settings

# Design
set DESIGN_NAME stub_router
set SYNTH_NETLIST [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "build/synth/stub_router.v"}]
set SDC_FILE constraints/stub_router.sdc
set RESULTS_DIR [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build"}]

# Kit views
# The cell and technology LEFs are the flow platform's, which sign-off reads
# too. The SRAM comes from the kit, because the platform does not carry it.
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2
set SRAM_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set SRAM_MASTER RM_IHPSG13_1P_256x32_c2_bm_bist
set TECH_LEF $PLATFORM_DIR/lef/sg13g2_tech.lef
set SC_LEF $PLATFORM_DIR/lef/sg13g2_stdcell.lef
set ADDITIONAL_LEFS [list $SRAM_DIR/lef/$SRAM_MASTER.lef]
set SLOW_LIB_FILES [list \
  $PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $SRAM_DIR/lib/${SRAM_MASTER}_slow_1p08V_125C.lib]
set FAST_LIB_FILES [list \
  $PLATFORM_DIR/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $SRAM_DIR/lib/${SRAM_MASTER}_fast_1p32V_m55C.lib]
set SET_RC_TCL $PLATFORM_DIR/setRC.tcl
set PLACE_SITE CoreSite
set DONT_USE_CELLS {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set TIEHI_CELL_AND_PORT {sg13g2_tiehi L_HI}
set TIELO_CELL_AND_PORT {sg13g2_tielo L_LO}

# Threads
set NUM_CORES [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]

# Floorplan: outline
# The aspect ratio (height over width) is the plan's first outline, 1810 by
# 2870 um.
set CORE_UTILIZATION 58
set CORE_ASPECT_RATIO 0.63

# Floorplan: outline fixed at RTL freeze, core width and height in um, from
# the scan-inserted cell area of the frozen netlist at 58 %
set FROZEN_CORE_SIZE {2893.92 1825.74}
set CORE_MARGIN_X 4.80
set CORE_MARGIN_Y 3.78

# Floorplan: macros
set MACRO_PLACE_HALO 10.0
set SECTORS 8
set BANKS 2

# Floorplan: channels
# Channel rows are filled to 45 %, below the block's 58 %, because the pins of
# four SRAMs escape through every channel and the hold delay cells of their
# inputs are added there after the clock tree.
set CHANNEL_UTILIZATION 45
set HOLD_DELAY_CELLS 640
set HOLD_DELAY_MASTER sg13g2_dlygate4sd3_1
set CHANNEL_MODULES {u_bank u_formatter}

# Floorplan: SRAM pin registers, in the first rows beside each SRAM row
set PIN_REGISTER_ROWS 6

# Floorplan: merges at the channel mouths
set MERGE_MODULE u_merge

# Floorplan: pins
# The north span of the AXI pins is given for the plan's 2870 um outline and
# scales with the real width.
set PLAN_WIDTH 2870.0
set AXI_SPAN {600.0 1300.0}
set SOUTH_PIN_SPAN 240.0
set PIN_MIN_DISTANCE 2

# Routing layers
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5
set TOP_SUPPLY_LAYER TopMetal1

# Tracks
# Every layer up to Metal5 gets the cells' grid, 0.48 um across and 0.42 um
# up, in place of the platform's tracks, which miss it.
set TRACK_X_PITCH 0.48
set TRACK_Y_PITCH 0.42
set TOP_TRACKS {
  TopMetal1 {1.64 2.28}
  TopMetal2 {2.0 4.0}
}

# Scan
set SCAN_CHAINS 32
set SCAN_FLOP_MAP {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_1
}
set SCAN_ENABLE_PORT scan_en
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_CFG_CLOCK cfg_clk
set SCAN_OUT_BUFFER sg13g2_buf_2
set SCAN_BIN_HEIGHT 60.0
set SYNC_FIRST_STAGE_PATTERN {*stages\[0\]*}

# Power grid
set PDN_RAIL_WIDTH 0.44
set PDN_TOP_WIDTH 2.2
set PDN_TOP_PITCH 75.6
set PDN_TOP_OFFSET 13.6
set PDN_MACRO_WIDTH 2.0
set PDN_MACRO_PITCH 20.0
set PDN_MACRO_OFFSET 5.0

# Placement
# The kit allows 2.5 ns edges, over a third of the clock period, and the
# repair leaves such edges on long nets. A slew margin of 60 % holds every
# edge to about 1 ns.
set PLACE_DENSITY 0.66

# Placement: link tables
# The sixteen link tables gather in the north-west corner, under the
# register file's writes, with the lookup multiplexers that read them. Where
# LINK_TABLE_BANDS gives a width in um and a utilization in percent, the
# first global placement holds each table in a band of its own there, that
# wide from the west edge and filled to that utilization, link 0 southmost,
# as the merges are held at their mouths. Left free, a draw can mix the
# tables of several links over 350 um of height, and the vertical wires of
# their lookups then crowd the columns under the TopMetal1 straps, whose via
# stacks leave 12 vertical tracks of 18 (run r010's route, the grade). The
# 155 MHz layouts leave it unset; the 175 MHz grade sets it in the Makefile.
set LINK_TABLE_BANDS [expr {[info exists ::env(LINK_TABLE_BANDS)] ? $::env(LINK_TABLE_BANDS) : ""}]
set SLEW_MARGIN 60
set DETAIL_PLACE_MAX_DISPLACEMENT {200 40}

# Setup repair at placement aims 0.1 ns past the clock, because the clock
# tree and extracted wires take about that much.
set SETUP_REPAIR_MARGIN 0.1

# Placement reports
# Paths within 0.3 ns of failing are listed by unit too, because the clock
# tree and extracted wires take about that much from them.
set UNIT_REPORT_SLACK 0.3

# Clock trees
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold 8
# sinks at most. The skew limit keeps the tree builder from spending skew on
# timing, which would cost hold buffers.
set CTS_BUF_LIST {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set CTS_ROOT_BUF sg13g2_buf_16
set CTS_CLUSTER_SIZE 8
set CTS_MAX_SKEW 0.15

# Each SRAM is clocked this much ahead of its pin registers. The read data
# gains that time on its way to the capture flops, and the inputs gain it as
# hold margin, which the SRAM needs most of at the slow corner. The inputs
# have several nanoseconds of setup slack to give.
set SRAM_CLOCK_LEAD 0.5

# The tree stage stops where an SRAM is clocked after its capture flops at
# either corner, or less than SRAM_CLOCK_LEAD_MIN ahead of them at the slow
# corner. The 175 MHz grade's Makefile sets that to 0.45 ns, because its
# read paths need the lead. The 155 MHz layouts leave it at 0.
set SRAM_CLOCK_LEAD_MIN [expr {[info exists ::env(SRAM_CLOCK_LEAD_MIN)] ? $::env(SRAM_CLOCK_LEAD_MIN) : 0}]

# The cfg tree ends earlier than the core tree, so a chain of these buffers
# at its root delays it to the core tree's mean insertion delay.
set BALANCE_BUFFER sg13g2_buf_8
set BALANCE_MAX_BUFFERS 24

# Timing repair after the clock tree
# Hold into the SRAMs gets 0.1 ns more than the flops' margin. The SRAM's
# hold time changes by up to half a nanosecond with the slews at its pins,
# and those slews move again once the wires are extracted.
set CTS_SETUP_MARGIN 0.05
set HOLD_SLACK_MARGIN 0.03
set SRAM_HOLD_MARGIN 0.1

# Global routing
# Metal2 and Metal3 carry the pin access of the cells and SRAMs. Keeping them
# lightly loaded lets the detailed router finish in about half the time.
# Metal4 keeps a tenth in reserve. With 0.15 single gcell edges were left one
# track over. Metal5 keeps none, because the gcells along the SRAM pin edges
# at the channel mouths were left one horizontal track short with a tenth
# reserved there, and Metal5 carries no pin access.
set GLOBAL_ROUTE_ADJUSTMENTS {
  Metal2 0.65
  Metal3 0.5
  Metal4 0.1
  Metal5 0.0
}
set ROUTE_CONGESTION_ROUNDS 100

# The last global route, whose guides the detailed router follows, keeps a
# smaller reserve on Metal2 and Metal3. With the placement's reserves there,
# single gcell edges were left one or two tracks over the reserve while the
# router still saw free tracks on them, and the detailed router reaches the
# cells' pins through the tracks that remain.
set FINAL_ROUTE_ADJUSTMENTS {
  Metal2 0.6
  Metal3 0.45
}

# Repair on global routes
set ROUTE_SETUP_MARGIN 0.03

# The fill-threshold revision's repair works on placement estimates, and its
# new wires are routed after it. On the mended base the routed slack of the
# merge's drop step came out 0.17 ns below the repair's estimate.
set ECO_SETUP_MARGIN 0.2

# Repair on routed wires
# Where FINAL_SOURCE names the route_repair stage, as the 175 MHz grade's
# Makefile does, the routed database is repaired on extracted wires, each
# corner's scaled as in the final views, and the changed nets are routed
# again before the fill. The 155 MHz layouts take the final views from the
# route stage.
set FINAL_SOURCE [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "route"}]
set ROUTED_SETUP_MARGIN 0.03

# Antennas
set ANTENNA_CELL sg13g2_antennanp
set ANTENNA_RATIO_MARGIN 10

# Fill
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction
# The platform's rules are nominal. Sign-off scales their capacitance by
# about 12 % either way, up at the slow corner and down at the fast one.
set RCX_RULES $PLATFORM_DIR/IHP_rcx_patterns.rules
set RC_SPREAD {slow 1.12 fast 0.88}

# Pictures
# The routed layout is drawn smaller, because its wires make the file about
# three times as large.
set PICTURE_WIDTH 900
set ROUTED_PICTURE_WIDTH 560
