# Synthesis of mildew_top for one variant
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
    read_slang -v $primitives {*}$sources --top $top \
        -G VARIANT="$variant" -G PAYLOAD_BYTES=$payload_bytes -G CLEAR_BUCKETS=$clear_buckets
} else {
    read_slang -v $primitives {*}$sources --top $top
}
hierarchy -check -top $top

# map to the ECP5 and keep the netlist for nextpnr
synth_ecp5 -nowidelut -top $top -json $out_dir/$top.json
tee -q -o $out_dir/utilization.txt stat
