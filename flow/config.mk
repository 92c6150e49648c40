# Flow settings of wetzlar_hist

DESIGN_TOP ?= wetzlar_hist
PLATFORM ?= asap7
# Keep these equal to the parameter defaults of rtl/wetzlar_hist.sv
QUEUE_DEPTH ?= 10
SCAN_CHAINS ?= 21

# Floorplan
CORE_UTILIZATION ?= 0.52
ASPECT_RATIO ?= 1.5
MACRO_HALO ?= 2.0

# Placement
PLACE_DENSITY ?= 0.60
MIN_ROUTING_LAYER ?= M2
MIN_CLOCK_ROUTING_LAYER ?= M4
MAX_ROUTING_LAYER ?= M7
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
