# Tool settings of the build, by stage

# device
DEVICE_FLAGS := --85k --package CABGA554 --speed 8

# synthesis
YOSYS := yosys
SYNTH_TOP := mildew_top

# lint
VERILATOR_FLAGS := --lint-only -Wall

# placement and routing; seed 4 is the one on which the committed design routes (run record "Seventh full-size
# place and route of variant A"), and a run that has not finished after PNR_TIMEOUT seconds fails
PNR_SEED := 4
EXTRA_SEEDS := 2 3 8
PNR_TIMEOUT := 3600
PLACE_FLAGS := --placer static
ROUTE_FLAGS := --router router2

# packing
ECPPACK_FLAGS := --compress
