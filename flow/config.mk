# Flow settings of wetzlar_hist

DESIGN_TOP ?= wetzlar_hist
PLATFORM ?= asap7
# Keep these equal to the parameter defaults of rtl/wetzlar_hist.sv
QUEUE_DEPTH ?= 10
SCAN_CHAINS ?= 22

# Floorplan
CORE_UTILIZATION ?= 0.52
ASPECT_RATIO ?= 1.5
MACRO_HALO ?= 2.0
# Die outline in um, fixed at RTL freeze; empty sizes the die from the two above
DIE_SIZE ?= 202.5 135.0

# Placement
PLACE_DENSITY ?= 0.60
MIN_ROUTING_LAYER ?= M2
MIN_CLOCK_ROUTING_LAYER ?= M4
MAX_ROUTING_LAYER ?= M7
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Scan stitching
SCAN_CHAIN_MAX ?= 500

# Clock tree
CTS_WIRE_LAYER ?= M5
CTS_ROOT_BUFFER ?= BUFx12_ASAP7_75t_L
CTS_BUFFERS ?= BUFx12_ASAP7_75t_L
CTS_MACRO_BUFFER ?= BUFx12_ASAP7_75t_L
CTS_MACRO_LEVELS ?= 2
CTS_SINK_BUFFER ?= BUFx4_ASAP7_75t_L
CTS_SINK_SLEW_LIMIT ?= 65
CTS_CONFIG_MUX ?= u_clk_mux.u_mux
CTS_BALANCE_BUFFER ?= BUFx4_ASAP7_75t_L
CTS_BALANCE_LIMIT ?= 40
# Delay of one balance buffer at SS, for the gated subtrees (ps)
CTS_GATE_STEP ?= 25
# A gated subtree still earlier than this after the first delay buffers gets more, one at a
# time, up to the limit (ps, buffers)
CTS_GATE_TOLERANCE ?= 8
CTS_GATE_BUFFER_LIMIT ?= 8
# Port registers further than this from the mean arrival at SS move to a nearby tap (ps, um)
CTS_PORT_OFFSET ?= 35
CTS_PORT_TARGET ?= 20
CTS_PORT_TAP_LOADS ?= 4
CTS_PORT_RADIUS ?= 40
CTS_SETUP_MARGIN ?= 10
CTS_HOLD_MARGIN ?= 10
CTS_HOLD_BUFFER_PERCENT ?= 20
# Setup slack that a hold buffer must leave on its paths, over its own delay (ps)
CTS_HOLD_SETUP_MARGIN ?= 30

# Routing
ROUTE_LAYER_ADJUSTMENT ?= 0.25
ROUTE_HOLD_MARGIN ?= 10
ROUTE_SETUP_MARGIN ?= 10
ROUTE_HOLD_SETUP_MARGIN ?= 20
# Percent of the Liberty slew and capacitance limits kept free at global route
ROUTE_SLEW_MARGIN ?= 20
ROUTE_CAP_MARGIN ?= 20

# Timing ECO on the routed database (ps). The hold margin covers the largest
# reading of the ECO's timing over sign-off's on the same database, and the
# hold that the leakage step's smaller input pins take from a driver.
ECO_SETUP_MARGIN ?= 10
# Setup that the ECO repairs to, above the margin, for the port budgets that sign-off reads
# from another reference register (ps)
ECO_SETUP_TARGET ?= 30
ECO_HOLD_MARGIN ?= 7
# Delay buffers in front of an endpoint under the hold margin: the cell, the hold that
# one gives at FF and the setup it takes at SS (ps), and the longest chain
ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_L
ECO_HOLD_BUFFER_HOLD_DELAY ?= 8
ECO_HOLD_BUFFER_DELAY ?= 25
ECO_HOLD_CHAIN ?= 10
# Gated subtrees more than ECO_GATE_TOLERANCE early at SS after routing get delay buffers
# after their gate, up to the limit, while their own paths keep ECO_GATE_SETUP_KEEP (ps)
ECO_GATE_BUFFER ?= BUFx4_ASAP7_75t_L
ECO_GATE_TOLERANCE ?= 8
ECO_GATE_BUFFER_LIMIT ?= 3
ECO_GATE_SETUP_KEEP ?= 40
# Percent of the Liberty slew and capacitance limits kept free by the ECO's repair
ECO_SLEW_MARGIN ?= 10
# Rounds of repair and incremental routing on the routed database, each kept only when the
# next session reads the shortfall against the setup target and hold margin down by more than ECO_MIN_GAIN (ps)
ECO_ROUNDS ?= 3
ECO_MIN_GAIN ?= 0.5

# Leakage recovery after the ECO: slower flavours where setup at SS keeps its
# margin, in steps of slack (ps)
LEAKAGE_SETUP_MARGIN ?= 30
LEAKAGE_SETUP_GIVE ?= 1
# Sign-off allows 320 ps of slew at any pin
LEAKAGE_MAX_SLEW ?= 290
LEAKAGE_HOLD_MARGIN ?= $(ECO_HOLD_MARGIN)
LEAKAGE_STEPS ?= 300 200 150 110 80 60 45 35 28
DETAILED_ROUTE_ITERATIONS ?= 64
ROUTE_STOP_WNS ?= -100
