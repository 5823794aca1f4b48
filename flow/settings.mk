# Tool settings of the build, by stage

# device
DEVICE_FLAGS := --85k --package CABGA554 --speed 8

# synthesis
YOSYS := yosys
SYNTH_TOP := mildew_top

# lint
VERILATOR_FLAGS := --lint-only -Wall

# placement and routing
PNR_SEED := 1
EXTRA_SEEDS := 2 3 4
PLACE_FLAGS := --placer static
ROUTE_FLAGS := --router router2

# packing
ECPPACK_FLAGS := --compress
