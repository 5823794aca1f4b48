# Synthesis of one design for one variant
yosys -import

set variant $::env(VARIANT)
set payload_bytes $::env(PAYLOAD_BYTES)
set clear_buckets $::env(CLEAR_BUCKETS)
set out_dir $::env(SYNTH_DIR)
set top $::env(TOP)
set sources $::env(RTL_SOURCES)
set primitives [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

# elaborate
if {$top eq "mildew_top"} {
    read_slang -v $primitives {*}$sources --top $top --keep-hierarchy \
        -G VARIANT="$variant" -G PAYLOAD_BYTES=$payload_bytes -G CLEAR_BUCKETS=$clear_buckets
} else {
    read_slang -v $primitives {*}$sources --top $top --keep-hierarchy
}
hierarchy -check -top $top

# Each instance of the top, the collector and every reset stage stay modules of their own until after
# mapping, so no logic moves across their edges and every cell is named after its instance. A unit run
# (KEEP_BLOCKS=0) keeps only the collector and the reset stages, as inside the full design. The reset
# synchronizers are kept too, because flattened into clock_reset the output flop of one took clock_reset's
# net name and fell outside the region that the floorplan gives its instance. So are the register block's
# rx counters, which the floorplan places with the receiver, away from the rest of their block.
if {![info exists ::env(KEEP_BLOCKS)] || $::env(KEEP_BLOCKS) ne "0"} {
    setattr -mod -set keep_hierarchy 1 $top/t:* %M
}
setattr -mod -set keep_hierarchy 1 {collector$*} {reset_stage$*} {reset_sync$*} {rx_event_counters$*}

# map to the ECP5
synth_ecp5 -nowidelut -top $top
hierarchy -top $top -purge_lib
yosys rename -enumerate -pattern unnamed_% t:*
write_json $out_dir/$top.hier.json
tee -q -o $out_dir/utilization-blocks.txt stat

# flatten for nextpnr
setattr -mod -unset keep_hierarchy
flatten
hierarchy -top $top -purge_lib
write_json -noscopeinfo $out_dir/$top.json
tee -q -o $out_dir/utilization.txt stat
