#!/usr/bin/env bash
# Tests of the verification tree: tests/run.sh MODE [case ...], with the modes in tests/README.md
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mode=${1:-ci}
shift || true
# one output folder per concurrent run, because each run rebuilds its binaries in place
out=${VERIF_OUT:-build/verif}
mkdir -p "$out"
jobs=${JOBS:-$(( $(nproc) > 2 ? $(nproc) - 1 : 1 ))}

passed=0
failed=0
failures=()

# Known misses: a listed test still runs and is reported, but does not fail the run
known_file=tests/known_issues.md
known=0
known_names=()
unlisted_passes=()

listed() {
    grep -Eq "^\| \`$1\` \|" "$known_file" 2> /dev/null
}

pass() {
    passed=$((passed + 1))
    echo "--- $1 passed"
    if listed "$1"; then
        unlisted_passes+=("$1")
    fi
}

fail() {
    if listed "$1"; then
        known=$((known + 1))
        known_names+=("$1")
        echo "--- $1 FAILED (known miss, listed in $known_file): $2"
        return
    fi
    failed=$((failed + 1))
    failures+=("$1")
    echo "--- $1 FAILED: $2"
}

# run a command, keep its log, and judge it by its exit code and its closing count line
step() {
    local name=$1
    shift
    local log=$out/$name.log
    echo "=== $name"
    if "$@" > "$log" 2>&1; then
        if grep -Eq '(^|: )[0-9]+ passed, 0 failed' "$log" && ! grep -Eq '(^|: )[0-9]+ passed, [1-9][0-9]* failed' "$log"; then
            pass "$name"
        else
            fail "$name" "no passing count line in $log"
            tail -n 20 "$log"
        fi
    else
        fail "$name" "exit code, see $log"
        tail -n 20 "$log"
    fi
}

need() {
    for tool in "$@"; do
        command -v "$tool" > /dev/null || { echo "missing tool: $tool"; return 1; }
    done
}

VERILATOR_SIM=(verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN
               --x-assign unique --x-initial unique -j "$jobs")

# RTL of a variant, in the order the flow reads it
rtl_files() {
    local variant=$1
    local lower
    lower=$(echo "$variant" | tr AB ab)
    # the shared package first, because the others import it
    echo rtl/mildew_pkg.sv
    ls rtl/*/*_pkg.sv 2> /dev/null | sort
    ls rtl/*.sv rtl/*/*.sv 2> /dev/null | sort | grep -v '_pkg\.sv$' | grep -v '^rtl/hash/hash_region_'
    echo "rtl/hash/hash_region_$lower.sv"
}

PRIMITIVE_MODELS=(tests/primitives/tb_clock_control.sv tests/primitives/EHXPLLL.sv tests/primitives/CLKDIVF.sv
                  tests/primitives/ECLKSYNCB.sv tests/primitives/DELAYF.sv tests/primitives/IDDRX2F.sv
                  tests/primitives/ODDRX2F.sv tests/primitives/ODDRX1F.sv)

# Model

run_model() {
    need python3 || return 1
    python3 -c "import yaml" || { echo "PyYAML is not installed"; return 1; }
    python3 -m tests.model selftest
}

# Primitive models

run_primitives_icarus() {
    need iverilog vvp || return 1
    local dir=$out/primitives
    mkdir -p "$dir"
    iverilog -g2012 -o "$dir/primitives.vvp" "${PRIMITIVE_MODELS[@]}" tests/primitives/primitives_tb.sv &&
        vvp -n "$dir/primitives.vvp"
}

run_primitives_verilator() {
    need verilator || return 1
    local dir=$out/primitives
    mkdir -p "$dir"
    "${VERILATOR_SIM[@]}" --top-module primitives_tb -Mdir "$dir/verilator" \
        "${PRIMITIVE_MODELS[@]}" tests/primitives/primitives_tb.sv > "$dir/build.log" 2>&1 ||
        { tail -n 30 "$dir/build.log"; return 1; }
    "$dir/verilator/Vprimitives_tb"
}

# the DP16KD model against the RTL that Yosys maps to it, in both shapes the design uses
run_primitives_ram() {
    need yosys yosys-config verilator || return 1
    local dir=$out/primitives/ram
    mkdir -p "$dir"
    local datdir
    datdir=$(yosys-config --datdir)
    yosys -q -p "read_slang tests/primitives/ram_shapes.sv --top ram_shapes; synth_ecp5 -nowidelut -top ram_shapes;
                 rename ram_shapes ram_shapes_gate; write_verilog -noattr $dir/ram_shapes_gate.v" > "$dir/synth.log" 2>&1 ||
        { tail -n 20 "$dir/synth.log"; return 1; }
    # port widths of every DP16KD, whose parameters Yosys writes one a line in name order
    local shapes
    shapes=$(awk '/^  DP16KD #\(/ { inside = 1 }
                  inside && /DATA_WIDTH_A/ { a = $0; gsub(/[^0-9]*32.d|\).*/, "", a) }
                  inside && /DATA_WIDTH_B/ { b = $0; gsub(/[^0-9]*32.d|\).*/, "", b); print a "/" b; inside = 0 }' \
        "$dir/ram_shapes_gate.v" | sort | uniq -c | awk '{ printf "%s x %s, ", $1, $2 }')
    echo "block RAMs in the netlist: ${shapes%, }"
    [[ ${shapes%, } == "2 x 18/18, 1 x 36/36" ]] ||
        { echo "Yosys no longer maps ram_shapes to two 18/18 and one 36/36 DP16KD"; return 1; }
    # built afresh, because the model check reads the warnings of a build that ran
    rm -rf "$dir/obj"
    "${VERILATOR_SIM[@]}" --top-module ram_shapes_tb +incdir+"$datdir/ecp5" -Mdir "$dir/obj" tests/primitives/DP16KD.sv \
        "$datdir/ecp5/cells_sim.v" tests/primitives/ram_shapes.sv "$dir/ram_shapes_gate.v" \
        tests/primitives/ram_shapes_tb.sv > "$dir/build.log" 2>&1 || { tail -n 30 "$dir/build.log"; return 1; }
    grep -q "cells_sim.v.*Duplicate declaration of module: 'DP16KD'" "$dir/build.log" ||
        { echo "the DP16KD model was not the one elaborated, see $dir/build.log"; return 1; }
    "$dir/obj/Vram_shapes_tb"
}

# Unit testbenches

run_unit_crc() {
    need iverilog vvp python3 || return 1
    local dir=$out/unit
    mkdir -p "$dir"
    [[ -f rtl/link/crc_pkg.sv ]] || { echo "rtl/link/crc_pkg.sv is not there yet"; return 1; }
    python3 -m tests.model vectors crc "$dir/crc.txt" &&
        iverilog -g2012 -o "$dir/crc.vvp" rtl/mildew_pkg.sv rtl/link/crc_pkg.sv tests/unit/crc_tb.sv &&
        vvp -n "$dir/crc.vvp" +vectors="$dir/crc.txt" +idle="$dir/idle.txt"
}

run_unit_hash() {
    local variant=$1 payload=$2
    local lower
    lower=$(echo "$variant" | tr AB ab)
    need verilator python3 || return 1
    local dir=$out/unit/hash-$variant-$payload
    mkdir -p "$dir"
    local region=rtl/hash/hash_region_$lower.sv
    [[ -f $region ]] || { echo "$region is not there yet"; return 1; }
    local sources
    sources=$(ls rtl/hash/*.sv | grep -v '^rtl/hash/hash_region_')
    python3 -m tests.model vectors lane "$dir/lane.txt" --variant "$variant" --payload-bytes "$payload" &&
        "${VERILATOR_SIM[@]}" --top-module hash_region_tb -GPAYLOAD_BYTES="$payload" -Mdir "$dir/obj" \
            rtl/mildew_pkg.sv $sources "$region" tests/unit/hash_region_tb.sv > "$dir/build.log" 2>&1 ||
        { tail -n 30 "$dir/build.log"; return 1; }
    "$dir/obj/Vhash_region_tb" +vectors="$dir/lane.txt"
}

run_unit_collector() {
    need verilator || return 1
    local dir=$out/unit/collector
    mkdir -p "$dir"
    "${VERILATOR_SIM[@]}" --top-module collector_tb -Mdir "$dir/obj" rtl/mildew_pkg.sv rtl/link/link_pkg.sv \
        rtl/link/collector.sv tests/unit/collector_tb.sv > "$dir/build.log" 2>&1 || { tail -n 30 "$dir/build.log"; return 1; }
    "$dir/obj/Vcollector_tb"
}

run_unit_collector_steps() {
    need verilator || return 1
    local dir=$out/unit/collector-steps
    mkdir -p "$dir"
    "${VERILATOR_SIM[@]}" --top-module collector_steps_tb -Mdir "$dir/obj" rtl/mildew_pkg.sv rtl/link/link_pkg.sv \
        rtl/common/cdc_sync.sv rtl/common/cdc_reset_handshake.sv rtl/common/cdc_fifo.sv rtl/link/collector.sv \
        tests/unit/collector_steps_tb.sv > "$dir/build.log" 2>&1 || { tail -n 30 "$dir/build.log"; return 1; }
    "$dir/obj/Vcollector_steps_tb"
}

run_unit_cdc_fifo() {
    local depth=$1
    need iverilog vvp || return 1
    local dir=$out/unit/cdc-fifo-$depth
    mkdir -p "$dir"
    iverilog -g2012 -P cdc_fifo_tb.DEPTH_LOG2="$depth" -o "$dir/cdc_fifo.vvp" rtl/common/cdc_sync.sv \
        rtl/common/cdc_reset_handshake.sv rtl/common/cdc_fifo.sv tests/unit/cdc_fifo_tb.sv &&
        vvp -n "$dir/cdc_fifo.vvp" +seed="${SEED:-7}"
}

# The synthesis branch of a deep FIFO, which instantiates DP16KD with its output register, on the
# DP16KD model. It runs in Verilator, because Icarus rejects the black box that the branch declares
# beside the model, and Verilator keeps the module it reads first.
run_unit_cdc_fifo_block() {
    need verilator || return 1
    local dir=$out/unit/cdc-fifo-7-dp16kd
    rm -rf "$dir/obj"
    mkdir -p "$dir"
    "${VERILATOR_SIM[@]}" --top-module cdc_fifo_tb -GDEPTH_LOG2=7 -DSYNTHESIS -Mdir "$dir/obj" \
        tests/primitives/DP16KD.sv rtl/common/cdc_sync.sv rtl/common/cdc_reset_handshake.sv rtl/common/cdc_fifo.sv \
        tests/unit/cdc_fifo_tb.sv > "$dir/build.log" 2>&1 || { tail -n 30 "$dir/build.log"; return 1; }
    grep -q "cdc_fifo.sv.*Duplicate declaration of module: 'DP16KD'" "$dir/build.log" ||
        { echo "the FIFO's block RAM branch or the DP16KD model was not elaborated, see $dir/build.log"; return 1; }
    "$dir/obj/Vcdc_fifo_tb" +seed="${SEED:-7}"
}

# The staging buffers' read port, as simulation reads the RAMs and, with SYNTHESIS, as synthesis
# instantiates them on the DP16KD model
run_unit_staging() {
    local form=$1
    need verilator || return 1
    local dir=$out/unit/staging-$form
    mkdir -p "$dir"
    local build=(rtl/mildew_pkg.sv rtl/common/cdc_sync.sv rtl/link/staging.sv tests/unit/staging_tb.sv)
    [[ $form == dp16kd ]] && build=(-DSYNTHESIS tests/primitives/DP16KD.sv "${build[@]}")
    "${VERILATOR_SIM[@]}" --top-module staging_tb -Mdir "$dir/obj" "${build[@]}" > "$dir/build.log" 2>&1 ||
        { tail -n 30 "$dir/build.log"; return 1; }
    "$dir/obj/Vstaging_tb"
}

# three tx periods around the core's 11.1 ns: the design's 6.7 ns, a faster 3 ns and a slower 20 ns
run_unit_result_framer() {
    need iverilog vvp || return 1
    local dir=$out/unit/result-framer
    mkdir -p "$dir"
    local good=0 bad=0
    for period in 6.667 3.0 20.0; do
        if iverilog -g2012 -P result_framer_tb.TX_NS="$period" -o "$dir/result_framer-$period.vvp" \
                rtl/mildew_pkg.sv rtl/link/crc_pkg.sv rtl/common/cdc_sync.sv rtl/common/cdc_pulse.sv \
                rtl/common/cdc_reset_handshake.sv rtl/shell/result_framer.sv tests/unit/result_framer_tb.sv &&
            vvp -n "$dir/result_framer-$period.vvp" | tee "$dir/tx-$period.log" | grep -v '^core reset' &&
            grep -q '^result_framer: 1 passed, 0 failed' "$dir/tx-$period.log"; then
            good=$((good + 1))
        else
            bad=$((bad + 1))
        fi
    done
    echo "$good passed, $bad failed"
    [[ $bad -eq 0 ]]
}

run_unit_spi_regs() {
    need verilator || return 1
    local dir=$out/unit/spi-regs
    mkdir -p "$dir"
    [[ -f rtl/shell/spi_regs.sv ]] || { echo "rtl/shell/spi_regs.sv is not there yet"; return 1; }
    "${VERILATOR_SIM[@]}" --top-module spi_regs_tb -Mdir "$dir/obj" \
        rtl/mildew_pkg.sv rtl/common/*.sv rtl/shell/rx_event_counters.sv rtl/shell/spi_regs.sv \
        tests/unit/spi_regs_tb.sv > "$dir/build.log" 2>&1 ||
        { tail -n 30 "$dir/build.log"; return 1; }
    "$dir/obj/Vspi_regs_tb"
}

run_unit_entry_code() {
    need verilator python3 || return 1
    local dir=$out/unit/entry-code
    mkdir -p "$dir"
    for file in rtl/engine/entry_code_pkg.sv rtl/engine/cache_bank.sv; do
        [[ -f $file ]] || { echo "$file is not there yet"; return 1; }
    done
    python3 -m tests.model vectors secded "$dir/secded.txt" &&
        python3 -m tests.model vectors entry "$dir/entry.txt" &&
        "${VERILATOR_SIM[@]}" --top-module entry_code_tb -Mdir "$dir/obj" tests/tb/tb_log.sv rtl/mildew_pkg.sv \
            rtl/engine/entry_code_pkg.sv rtl/engine/cache_bank.sv tests/unit/bank_chain_rules.sv \
            tests/unit/entry_code_tb.sv > "$dir/build.log" 2>&1 ||
        { tail -n 30 "$dir/build.log"; return 1; }
    "$dir/obj/Ventry_code_tb" +secded="$dir/secded.txt" +entry="$dir/entry.txt"
}

run_unit_sdram_ctrl() {
    need verilator || return 1
    local dir=$out/unit/sdram-ctrl
    mkdir -p "$dir"
    [[ -f rtl/sdram/sdram_ctrl.sv && -f rtl/shell/clock_reset.sv ]] || { echo "sdram_ctrl or clock_reset is not there yet"; return 1; }
    "${VERILATOR_SIM[@]}" --top-module sdram_ctrl_tb -Mdir "$dir/obj" "${PRIMITIVE_MODELS[@]}" \
        tests/tb/tb_log.sv tests/tb/sdram_model.sv tests/tb/sdram_board.sv rtl/mildew_pkg.sv rtl/common/*.sv \
        rtl/shell/clock_reset.sv rtl/shell/reset_stretch.sv rtl/sdram/*.sv tests/unit/sdram_ctrl_tb.sv \
        > "$dir/build.log" 2>&1 || { tail -n 30 "$dir/build.log"; return 1; }
    (cd "$dir" && ./obj/Vsdram_ctrl_tb +verilator+rand+reset+2)
}

run_unit_sdram_model() {
    need verilator || return 1
    local dir=$out/unit/sdram-model
    mkdir -p "$dir"
    "${VERILATOR_SIM[@]}" --top-module sdram_model_tb -Mdir "$dir/obj" \
        tests/tb/tb_log.sv tests/tb/sdram_model.sv tests/unit/sdram_model_tb.sv > "$dir/build.log" 2>&1 ||
        { tail -n 30 "$dir/build.log"; return 1; }
    "$dir/obj/Vsdram_model_tb"
}

# Top level

build_top() {
    local variant=$1 payload=$2 clear=$3 dir=$4 top=${5:-rtl}
    local extra=()
    [[ -n ${COVERAGE:-} ]] && extra=(--coverage-line)
    need verilator python3 || return 1
    mkdir -p "$dir"
    local design
    if [[ $top == stub ]]; then
        design=(tests/tb/stub/mildew_top_stub.sv)
    elif [[ $top == receive ]]; then
        local lower
        lower=$(echo "$variant" | tr AB ab)
        mapfile -t design < <(echo rtl/mildew_pkg.sv; ls rtl/*/*_pkg.sv | sort; ls rtl/common/*.sv rtl/link/*.sv rtl/hash/*.sv |
            grep -v '_pkg\.sv$' | grep -v '^rtl/hash/hash_region_'; echo "rtl/hash/hash_region_$lower.sv";
            echo rtl/shell/result_framer.sv; echo rtl/shell/tx_phy.sv; echo tests/tb/receive_path/mildew_top_receive_path.sv)
    else
        [[ -f rtl/mildew_top.sv ]] || { echo "rtl/mildew_top.sv is not there yet"; return 1; }
        mapfile -t design < <(rtl_files "$variant")
        extra+=(-DTB_PORT_RULES)
    fi
    # a fresh object directory, because a rebuild over an old one has failed in gcc's header cache
    rm -rf "$dir/obj"
    "${VERILATOR_SIM[@]}" "${extra[@]}" --top-module mildew_tb -GPAYLOAD_BYTES="$payload" -GCLEAR_BUCKETS="$clear" \
        -GVARIANT="\"$variant\"" -Mdir "$dir/obj" \
        "${PRIMITIVE_MODELS[@]}" tests/tb/tb_log.sv tests/tb/sdram_model.sv tests/tb/sdram_board.sv "${design[@]}" \
        tests/tb/port_rules.sv tests/tb/mildew_tb.sv > "$dir/build.log" 2>&1 || { tail -n 40 "$dir/build.log"; return 1; }
}

# one scenario: build stimulus, simulate, check (results, or requests for the receive path)
run_case() {
    local binary=$1 case=$2 dir=$3 variant=$4 payload=$5 checker=${6:-check}
    local extra=()
    [[ $checker == requests ]] && extra=(+receive_path)
    [[ -n ${CASE_PLUSARGS:-} ]] && extra+=("$CASE_PLUSARGS")
    mkdir -p "$dir"
    python3 -m tests.model build "$case" "$dir" --variant "$variant" --payload-bytes "$payload" || return 1
    (cd "$dir" && "$binary" +stimulus=stimulus.txt +log=tb.log +timeout_us="${TIMEOUT_US:-20000}" \
        +verilator+rand+reset+2 +verilator+seed+"${SEED:-7}" "${extra[@]}" > sim.log 2>&1)
    tail -n 3 "$dir/sim.log"
    python3 -m tests.model "$checker" "$dir"
}

# scenarios that need nothing beyond the receive path: frames, pauses, drains and reads
receive_cases() {
    python3 -c '
import sys, yaml
for path in sys.argv[1:]:
    spec = yaml.safe_load(open(path)) or {}
    steps = {name for step in spec.get("steps", []) for name in step}
    if spec.get("tier", "ci") == "ci" and steps <= {"write", "release", "define", "pause", "drain", "spi_read"}:
        print(path)
' "$@"
}

case_tier() {
    python3 -c 'import sys, yaml; print((yaml.safe_load(open(sys.argv[1])) or {}).get("tier", "ci"))' "$1"
}

case_payload() {
    python3 -c 'import sys, yaml; print((yaml.safe_load(open(sys.argv[1])) or {}).get("payload_bytes", ""))' "$1"
}

run_top() {
    local variant=$1 payload=$2 clear=$3 tier=$4
    shift 4
    local dir=$out/top-$variant-$payload
    local cases=("$@")
    if [[ ${#cases[@]} -eq 0 ]]; then
        for case in tests/cases/*.yaml; do
            local fixed
            fixed=$(case_payload "$case")
            [[ -n $fixed && $fixed != "$payload" ]] && continue
            [[ $tier == ci && $(case_tier "$case") != ci ]] && continue
            cases+=("$case")
        done
    fi
    echo "=== top-$variant-$payload: build"
    if ! build_top "$variant" "$payload" "$clear" "$dir" > "$out/top-$variant-$payload-build.log" 2>&1; then
        fail "top-$variant-$payload-build" "see $out/top-$variant-$payload-build.log, so ${#cases[@]} scenarios did not run"
        tail -n 20 "$out/top-$variant-$payload-build.log"
        return
    fi
    pass "top-$variant-$payload-build"
    export -f run_case
    printf '%s\n' "${cases[@]}" | xargs -P "$jobs" -I{} bash -c \
        'run_case "$0" "$1" "$2/$(basename "$1" .yaml)" "$3" "$4" > "$2/$(basename "$1" .yaml).log" 2>&1' \
        "$root/$dir/obj/Vmildew_tb" {} "$dir" "$variant" "$payload"
    for case in "${cases[@]}"; do
        local name
        name=$(basename "$case" .yaml)
        local log=$dir/$name.log
        if grep -Eq '^[0-9]+ passed, 0 failed$' "$log" 2> /dev/null; then
            pass "top-$variant-$payload-$name"
        else
            fail "top-$variant-$payload-$name" "$(grep -E '^[0-9]+ passed' "$log" 2> /dev/null || echo 'no result'), see $log"
            grep -m 5 '^FAIL' "$log" 2> /dev/null | sed 's/^/    /'
        fi
    done
}

run_receive() {
    local variant=$1 payload=$2
    shift 2
    local dir=$out/receive-$variant-$payload
    local cases=("$@")
    [[ ${#cases[@]} -eq 0 ]] && mapfile -t cases < <(receive_cases tests/cases/*.yaml)
    echo "=== receive-$variant-$payload: build"
    if ! build_top "$variant" "$payload" 64 "$dir" receive > "$out/receive-$variant-$payload-build.log" 2>&1; then
        fail "receive-$variant-$payload-build" "see $out/receive-$variant-$payload-build.log"
        tail -n 20 "$out/receive-$variant-$payload-build.log"
        return
    fi
    pass "receive-$variant-$payload-build"
    export -f run_case
    printf '%s\n' "${cases[@]}" | xargs -P "$jobs" -I{} bash -c \
        'run_case "$0" "$1" "$2/$(basename "$1" .yaml)" "$3" "$4" requests > "$2/$(basename "$1" .yaml).log" 2>&1' \
        "$root/$dir/obj/Vmildew_tb" {} "$dir" "$variant" "$payload"
    for case in "${cases[@]}"; do
        local name
        name=$(basename "$case" .yaml)
        local log=$dir/$name.log
        if grep -Eq '^[0-9]+ passed, 0 failed$' "$log" 2> /dev/null; then
            pass "receive-$variant-$payload-$name"
        else
            fail "receive-$variant-$payload-$name" "$(grep -E '^[0-9]+ passed' "$log" 2> /dev/null || echo 'no result'), see $log"
            grep -m 5 '^FAIL' "$log" 2> /dev/null | sed 's/^/    /'
        fi
    done
}

# the lookup engine alone, with requests from the model and an SDRAM controller model
run_engine() {
    local variant=$1
    shift
    local dir=$out/engine-$variant
    local cases=("$@")
    [[ ${#cases[@]} -eq 0 ]] && cases=(tests/cases/*.yaml)
    echo "=== engine-$variant: build"
    mkdir -p "$dir"
    local sources
    sources=$(ls rtl/engine/*.sv 2> /dev/null | grep -v '_pkg\.sv$')
    if [[ -z $sources ]] || ! "${VERILATOR_SIM[@]}" --top-module engine_tb -GCLEAR_BUCKETS=64 -Mdir "$dir/obj" \
            tests/tb/tb_log.sv rtl/mildew_pkg.sv rtl/engine/*_pkg.sv rtl/common/*.sv $sources \
            tests/unit/result_port_rules.sv tests/unit/bank_chain_rules.sv tests/unit/engine_tb.sv \
            > "$out/engine-$variant-build.log" 2>&1; then
        fail "engine-$variant-build" "see $out/engine-$variant-build.log"
        tail -n 20 "$out/engine-$variant-build.log"
        return
    fi
    pass "engine-$variant-build"
    local list=()
    for case in "${cases[@]}"; do
        local fixed
        fixed=$(case_payload "$case")
        [[ -n $fixed && $fixed != 256 ]] && continue
        list+=("$case")
    done
    printf '%s\n' "${list[@]}" | xargs -P "$jobs" -I{} bash -c \
        'name=$(basename "$1" .yaml); mkdir -p "$2/$name" &&
         python3 -m tests.model build "$1" "$2/$name" --variant "$3" --engine > "$2/$name.log" 2>&1 &&
         (cd "$2/$name" && "$0" +stimulus=engine_stimulus.txt +log=tb.log +verilator+rand+reset+2 > sim.log 2>&1);
         python3 -m tests.model check "$2/$name" >> "$2/$name.log" 2>&1' \
        "$root/$dir/obj/Vengine_tb" {} "$dir" "$variant"
    for case in "${list[@]}"; do
        local name
        name=$(basename "$case" .yaml)
        local log=$dir/$name.log
        if grep -Eq '^[0-9]+ passed, 0 failed$' "$log" 2> /dev/null; then
            pass "engine-$variant-$name"
        else
            fail "engine-$variant-$name" "$(grep -E '^[0-9]+ passed' "$log" 2> /dev/null || echo 'no result'), see $log"
            grep -m 5 '^FAIL' "$log" 2> /dev/null | sed 's/^/    /'
        fi
    done
}

# no unknown output after reset, in Icarus, on the design or on the stand-in, from 150 us until just after the
# first status frame with ready
run_four_state() {
    local top=${1:-rtl} variant=${2:-A}
    need iverilog vvp || return 1
    local dir=$out/four-state-$top-$variant
    mkdir -p "$dir"
    local design
    if [[ $top == stub ]]; then
        design=(tests/tb/stub/mildew_top_stub.sv)
    else
        [[ -f rtl/mildew_top.sv ]] || { echo "rtl/mildew_top.sv is not there yet"; return 1; }
        mapfile -t design < <(rtl_files "$variant")
    fi
    # the design must also show SDRAM commands before its first ready status, the stand-in has none
    local plusargs=(+settle_us="${SETTLE_US:-150}" +after_us="${AFTER_US:-10}" +limit_us="${LIMIT_US:-600}")
    [[ $top == rtl ]] && plusargs+=(+sdram_commands)
    iverilog -g2012 -s four_state_tb -o "$dir/four_state.vvp" \
        "${PRIMITIVE_MODELS[@]}" "${design[@]}" tests/tb/four_state_tb.sv &&
        vvp -n "$dir/four_state.vvp" "${plusargs[@]}"
}

# line coverage of the RTL over the top-level scenarios, merged, against the 90% target
run_coverage() {
    local variant=$1 payload=$2
    need verilator verilator_coverage python3 || return 1
    local dir=$out/coverage-$variant-$payload
    rm -rf "$dir"
    mkdir -p "$dir"
    COVERAGE=1 build_top "$variant" "$payload" 64 "$dir" > "$dir/build.log" 2>&1 || { tail -n 30 "$dir/build.log"; return 1; }
    local cases=()
    for case in tests/cases/*.yaml; do
        local fixed
        fixed=$(case_payload "$case")
        [[ -n $fixed && $fixed != "$payload" ]] && continue
        cases+=("$case")
    done
    export -f run_case
    printf '%s\n' "${cases[@]}" | xargs -P "$jobs" -I{} bash -c \
        'run_case "$0" "$1" "$2/$(basename "$1" .yaml)" "$3" "$4" > "$2/$(basename "$1" .yaml).log" 2>&1' \
        "$root/$dir/obj/Vmildew_tb" {} "$dir" "$variant" "$payload"
    local data=()
    mapfile -t data < <(ls "$dir"/*/coverage.dat 2> /dev/null)
    [[ ${#data[@]} -gt 0 ]] || { echo "no coverage data was written"; return 1; }
    verilator_coverage --write-info "$dir/merged.info" "${data[@]}" > /dev/null || return 1
    python3 - "$dir/merged.info" "$root" << 'COVERAGE'
import sys
from collections import defaultdict
lines = defaultdict(dict)
current = None
for text in open(sys.argv[1]):
    text = text.strip()
    if text.startswith("SF:"):
        current = text[3:]
    elif text.startswith("DA:") and current:
        number, count = text[3:].split(",")[:2]
        lines[current][int(number)] = max(lines[current].get(int(number), 0), int(count))
total = hit = 0
for path in sorted(lines):
    if "/rtl/" not in path and not path.startswith("rtl/"):
        continue
    file_hit = sum(1 for count in lines[path].values() if count > 0)
    total += len(lines[path])
    hit += file_hit
    print(f"{path.split('rtl/', 1)[1]:40s} {file_hit:5d} of {len(lines[path]):5d} lines")
share = 100.0 * hit / total if total else 0.0
print(f"RTL line coverage {share:.1f}% ({hit} of {total} lines), target 90%")
print(f"{int(share >= 90.0)} passed, {int(share < 90.0)} failed")
COVERAGE
}

# Gate level: variant A as the flow synthesizes it, with 256-byte chunks and the shortened index
# clear, written out as Verilog and run through one short scenario twice, as it is and with one
# LUT output of the result framer's word select inverted. The clean run must pass and the planted one
# must fail, so every gate run shows that the check can fail.
run_gate() {
    local case=${1:-tests/cases/smoke.yaml}
    need yosys yosys-config verilator python3 make || return 1
    local dir=$out/gate
    mkdir -p "$dir"
    local datdir
    datdir=$(yosys-config --datdir)
    make --no-print-directory synth VARIANT=A PAYLOAD_BYTES=256 CLEAR_BUCKETS=64 BUILD="$out/gate-synth" \
        > "$dir/synth.log" 2>&1 || { tail -n 20 "$dir/synth.log"; return 1; }
    yosys -q -p "read_json $out/gate-synth/flow/synth-A/mildew_top.json; write_verilog -noattr $dir/mildew_top_netlist.v" \
        > "$dir/netlist.log" 2>&1 || { tail -n 20 "$dir/netlist.log"; return 1; }

    # The netlist must be cells only, with the block RAMs and LUTs of the design in it. The planted
    # fault is an XOR on one LUT output, switched on by +plant_fault at run time, because a second
    # build of the netlist takes most of an hour.
    python3 - "$dir/mildew_top_netlist.v" << 'NETLIST' || return 1
import collections, re, sys
path = sys.argv[1]
text = open(path).read()
modules = re.findall(r"^module ([^\s(]+)", text, re.M)
cells = {name: len(re.findall(rf"^  {name} #?\(?", text, re.M)) for name in ("LUT4", "TRELLIS_FF", "DP16KD", "CCU2C")}
print(f"netlist: modules {modules}, cells {cells}")
if modules != ["mildew_top"] or min(cells.values()) == 0:
    sys.exit("the netlist is not a flat mildew_top of ECP5 cells")
shapes = collections.Counter(
    " ".join(f"{name}={value}" for name, value in
             re.findall(r"\.((?:DATA_WIDTH|REGMODE|WRITEMODE)_[AB]|RESETMODE)\((?:32'd)?\"?(\w+)", block))
    for block in re.findall(r"^  DP16KD #\((.*?)\n  \) ", text, re.M | re.S))
for shape, count in sorted(shapes.items()):
    print(f"DP16KD x {count}: {shape}")
found = re.search(r"(  LUT4 #\(\n    \.INIT\(16'h[0-9a-f]{4}\)\n  \) (\\result_framer\.word_data\S*) +\((?:\n    \.[A-D]\([^\n]*\),)*\n    \.Z\()([^\n]*)(\)\n  \);)", text)
if not found:
    sys.exit("no LUT of the result framer's word select to plant a fault in")
print(f"plant point: output {found.group(3)} of {found.group(2)}")
text = (text[:found.start()] + "  wire plant_output;\n  reg plant_fault;\n"
        + "  initial plant_fault = $test$plusargs(\"plant_fault\") != 0;\n"
        + f"  assign {found.group(3)} = plant_output ^ plant_fault;\n"
        + found.group(1) + "plant_output" + found.group(4) + text[found.end():])
open(path, "w").write(text)
NETLIST

    # Yosys' cell library declares DP16KD as a black box, so the project's model is read first and
    # must be the one in use
    rm -rf "$dir/obj"
    "${VERILATOR_SIM[@]}" --top-module mildew_tb -GPAYLOAD_BYTES=256 -GCLEAR_BUCKETS=64 -GVARIANT='"A"' \
        -DTB_GATE +incdir+"$datdir/ecp5" -Mdir "$dir/obj" "${PRIMITIVE_MODELS[@]}" tests/primitives/DP16KD.sv \
        "$datdir/ecp5/cells_sim.v" "$datdir/simcells.v" tests/tb/tb_log.sv tests/tb/sdram_model.sv \
        tests/tb/sdram_board.sv "$dir/mildew_top_netlist.v" tests/tb/mildew_tb.sv > "$dir/build.log" 2>&1 ||
        { tail -n 30 "$dir/build.log"; return 1; }
    grep -q "cells_sim.v.*Duplicate declaration of module: 'DP16KD'" "$dir/build.log" ||
        { echo "the DP16KD model was not the one elaborated, see $dir/build.log"; return 1; }

    # clean and planted runs side by side
    local name
    name=$(basename "$case" .yaml)
    run_case "$root/$dir/obj/Vmildew_tb" "$case" "$dir/$name" A 256 > "$dir/$name.log" 2>&1 &
    CASE_PLUSARGS=+plant_fault run_case "$root/$dir/obj/Vmildew_tb" "$case" "$dir/$name-planted" A 256 \
        > "$dir/$name-planted.log" 2>&1
    wait
    local good=0 bad=0
    tail -n 4 "$dir/$name.log"
    if grep -Eq '^[0-9]+ passed, 0 failed$' "$dir/$name.log"; then
        good=$((good + 1))
    else
        echo "the clean netlist failed $name"
        bad=$((bad + 1))
    fi
    grep -m 3 '^FAIL' "$dir/$name-planted.log"
    if grep -q '^done ' "$dir/$name-planted/tb.log" && grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$' "$dir/$name-planted.log"; then
        echo "the planted fault was caught: $(grep -Ec '^FAIL' "$dir/$name-planted.log") failed checks"
        good=$((good + 1))
    else
        echo "the planted fault was not caught, or the planted run did not finish"
        bad=$((bad + 1))
    fi
    echo "$good passed, $bad failed"
    [[ $bad -eq 0 ]]
}

# Every port rule of the top-level testbench once with its port forced in a reset, in the scenario
# that resets each domain alone: each run must finish and fail on that rule.
PORT_RULES=(REQ_READY REQ_VALID RES_READY RES_VALID START_READY START_VALID FREE_VALID STAGING_READ
            DIGEST_GRANT DIGEST_BEAT CMD_READY CMD_VALID WB_READY WB_VALID FILL_VALID RSP_VALID
            SDRAM_READY INDEX_READY RX_ALIGNED)

run_port_rules() {
    local case=tests/cases/w3_each_reset_alone.yaml
    local dir=$out/port-rules
    local binary=$root/$out/top-A-256/obj/Vmildew_tb
    mkdir -p "$dir"
    if [[ ! -x $binary ]]; then
        build_top A 256 64 "$dir" > "$dir-build.log" 2>&1 || { tail -n 20 "$dir-build.log"; return 1; }
        binary=$root/$dir/obj/Vmildew_tb
    fi
    export -f run_case
    printf '%s\n' clean "${PORT_RULES[@]}" | xargs -P "$jobs" -I{} bash -c \
        'plant=+plant_port=$1; [[ $1 == clean ]] && plant=; CASE_PLUSARGS=$plant run_case "$0" "$2" "$3/$1" A 256 > "$3/$1.log" 2>&1' \
        "$binary" {} "$case" "$dir"
    echo "clean run: $(grep -E '^[0-9]+ passed' "$dir/clean.log" || echo 'no result')"
    local good=0 bad=0
    for rule in "${PORT_RULES[@]}"; do
        local log=$dir/$rule.log
        if grep -q ": port rule $rule:" "$dir/clean.log"; then
            echo "$rule: not shown, because the run without a planted breach fails this rule too"
            bad=$((bad + 1))
        elif grep -q "^note .* planted breach of port rule $rule" "$dir/$rule/tb.log" 2> /dev/null &&
                grep -q '^done ' "$dir/$rule/tb.log" && grep -q "^FAIL testbench .*: port rule $rule:" "$log"; then
            echo "$rule: caught, $(grep -E '^[0-9]+ passed' "$log")"
            good=$((good + 1))
        else
            echo "$rule: NOT caught, or the run did not finish, see $log"
            bad=$((bad + 1))
        fi
    done
    echo "$good passed, $bad failed"
    [[ $bad -eq 0 ]]
}

run_stub() {
    local dir=$out/stub
    local case=${1:-tests/cases/smoke.yaml}
    local name
    name=$(basename "$case" .yaml)
    build_top A 256 64 "$dir" stub || return 1
    run_case "$root/$dir/obj/Vmildew_tb" "$case" "$dir/$name" A 256 > "$dir/$name.log" 2>&1

    # the stand-in answers status and ID only: the run must reach its end, and the check must fail
    if ! grep -q '^done ' "$dir/$name/tb.log" || ! grep -q '^spi .* 0 4d440a01 4d440a01' "$dir/$name/tb.log"; then
        echo "the testbench did not run the scenario through against the stand-in"
        echo "0 passed, 1 failed"
        return 1
    fi
    if ! grep -q '^FAIL no result for frame' "$dir/$name.log"; then
        echo "the checker did not flag the missing results"
        echo "0 passed, 1 failed"
        return 1
    fi
    echo "stand-in run: $(grep -E '^[0-9]+ passed' "$dir/$name.log" | sed 's/, / and /'), as it must"
    echo "1 passed, 0 failed"
}

# the boundary check on two small designs synthesized by the flow: the good one must pass, and the bad
# one must fail on each of its bad_* nets, also when some of the others are allowed
run_boundary_cases() {
    need yosys python3 || return 1
    local good=0 bad=0 top
    for top in boundary_good boundary_bad; do
        mkdir -p "$out/boundary/$top"
        VARIANT=A PAYLOAD_BYTES=256 CLEAR_BUCKETS=64 SYNTH_DIR="$out/boundary/$top" TOP=$top \
            RTL_SOURCES=tests/cases/boundary_blocks.sv yosys -q -l "$out/boundary/$top/yosys.log" -c flow/synth.tcl \
            > /dev/null 2>&1 || { echo "synthesis of $top failed, see $out/boundary/$top/yosys.log"; return 1; }
        python3 scripts/check_boundaries.py "$out/boundary/$top/$top.hier.json" > "$out/boundary/$top/check.log" 2>&1
        echo "$top: exit $?, $(tail -n 1 "$out/boundary/$top/check.log")"
    done
    grep -q ', 0 violations$' "$out/boundary/boundary_good/check.log" && good=$((good + 1)) || bad=$((bad + 1))
    for net in bad_two_levels bad_carry bad_ram_read bad_reset bad_lock; do
        if grep -q "^check_boundaries: $net " "$out/boundary/boundary_bad/check.log"; then
            good=$((good + 1))
        else
            echo "the check missed $net"
            bad=$((bad + 1))
        fi
    done
    grep -q ', 5 violations$' "$out/boundary/boundary_bad/check.log" && good=$((good + 1)) || bad=$((bad + 1))

    # allowances by net: one allowed net leaves the other four failing, all five allowed pass, and an allowance
    # of a net that does not violate fails
    local allowances=tests/cases/boundary_allowances.md entry name expected status
    for entry in one-allowed:boundary_bad:1 all-allowed:boundary_bad:0 stale:boundary_good:1; do
        IFS=: read -r name top expected <<< "$entry"
        python3 scripts/check_boundaries.py "$out/boundary/$top/$top.hier.json" --known-issues "$allowances" \
            --step "$name" > "$out/boundary/$name.log" 2>&1
        status=$?
        echo "$name on $top: exit $status, $(tail -n 1 "$out/boundary/$name.log")"
        [[ $status -eq $expected ]] && good=$((good + 1)) || { echo "$name: exit $status, expected $expected"; bad=$((bad + 1)); }
    done
    if grep -q '^known miss: bad_two_levels ' "$out/boundary/one-allowed.log" &&
            [[ $(grep -c '^check_boundaries: bad_' "$out/boundary/one-allowed.log") -eq 4 ]]; then
        good=$((good + 1))
    else
        echo "one-allowed: bad_two_levels not allowed, or not the other four nets failing"
        bad=$((bad + 1))
    fi
    if grep -q 'net `bad_two_levels` .* allows a violation that is not there' "$out/boundary/stale.log"; then
        good=$((good + 1))
    else
        echo "stale: the allowance without a violation was not reported"
        bad=$((bad + 1))
    fi
    echo "$good passed, $bad failed"
    [[ $bad -eq 0 ]]
}

case $mode in
    model)
        step model run_model ;;
    primitives)
        step primitives-icarus run_primitives_icarus
        step primitives-verilator run_primitives_verilator
        step primitives-ram run_primitives_ram ;;
    unit)
        step unit-crc run_unit_crc
        step unit-cdc-fifo-4 run_unit_cdc_fifo 4
        step unit-cdc-fifo-7 run_unit_cdc_fifo 7
        step unit-cdc-fifo-7-dp16kd run_unit_cdc_fifo_block
        step unit-staging run_unit_staging rtl
        step unit-staging-dp16kd run_unit_staging dp16kd
        step unit-entry-code run_unit_entry_code
        step unit-spi-regs run_unit_spi_regs
        step unit-result-framer run_unit_result_framer
        step unit-sdram-model run_unit_sdram_model
        step unit-sdram-ctrl run_unit_sdram_ctrl
        step unit-hash-A-256 run_unit_hash A 256
        step unit-hash-B-256 run_unit_hash B 256
        step unit-collector run_unit_collector
        step unit-collector-steps run_unit_collector_steps ;;
    top)
        run_top "${VARIANT:-A}" "${PAYLOAD_BYTES:-256}" "${CLEAR_BUCKETS:-64}" all "$@" ;;
    receive)
        run_receive "${VARIANT:-A}" "${PAYLOAD_BYTES:-256}" "$@" ;;
    engine)
        run_engine "${VARIANT:-A}" "$@" ;;
    coverage)
        step "coverage-${VARIANT:-A}" run_coverage "${VARIANT:-A}" "${PAYLOAD_BYTES:-256}" ;;
    four-state)
        step "four-state-${1:-rtl}" run_four_state "${1:-rtl}" "${VARIANT:-A}" ;;
    stub)
        step stub run_stub "$@" ;;
    gate)
        step gate run_gate "$@" ;;
    port-rules)
        step port-rules run_port_rules ;;
    ci)
        step model run_model
        step primitives-icarus run_primitives_icarus
        step primitives-verilator run_primitives_verilator
        step primitives-ram run_primitives_ram
        step unit-crc run_unit_crc
        step unit-cdc-fifo-4 run_unit_cdc_fifo 4
        step unit-cdc-fifo-7 run_unit_cdc_fifo 7
        step unit-cdc-fifo-7-dp16kd run_unit_cdc_fifo_block
        step unit-staging run_unit_staging rtl
        step unit-staging-dp16kd run_unit_staging dp16kd
        step unit-spi-regs run_unit_spi_regs
        step unit-result-framer run_unit_result_framer
        step unit-entry-code run_unit_entry_code
        step unit-sdram-model run_unit_sdram_model
        step unit-sdram-ctrl run_unit_sdram_ctrl
        step unit-hash-A-256 run_unit_hash A 256
        step unit-hash-B-256 run_unit_hash B 256
        step unit-collector run_unit_collector
        step unit-collector-steps run_unit_collector_steps
        step stub run_stub
        step four-state-stub run_four_state stub A
        step boundary-cases run_boundary_cases
        run_engine A
        run_receive A 256
        # every scenario runs on the engine alone above; at the top level CI takes one of each kind
        run_top A 256 64 ci tests/cases/{smoke,header_errors,pauses_and_drift,link_loss_mid_frame}.yaml \
            tests/cases/{r01_rx_reset_descriptors,r02_tx_reset_mid_frame,r03_core_reset_mid_traffic}.yaml \
            tests/cases/{r04_sdram_reset_during_fill,r10_burst_overrun,r12_ordering_stalls}.yaml \
            tests/cases/{s4_ecc_ways,s5_gap_end_of_burst,full_rate}.yaml \
            tests/cases/{v1_scrub_uncorrectable,v3_paced_releases,v4_gap_latency,v5_hold_off_until_ready}.yaml \
            tests/cases/{v6_crc_run_loss,v7_idle_out_of_range,w1_twins_in_chain,w1_release_then_miss}.yaml \
            tests/cases/{w2_digest_order,w3_each_reset_alone,w6_link_loss_decided,w7_link_loss_wrap_in_front}.yaml \
            tests/cases/{soft_reset_bits,r04_fill_failure_count}.yaml
        step port-rules run_port_rules
        run_top B 256 64 ci tests/cases/{smoke,r11_lanes_double_buffered,twins_in_flight,v3_paced_releases}.yaml \
            tests/cases/{w2_digest_order,w6_link_loss_decided,w7_link_loss_wrap_in_front}.yaml ;;
    full)
        step model run_model
        step unit-hash-A-4096 run_unit_hash A 4096
        step unit-hash-B-4096 run_unit_hash B 4096
        run_top A 256 64 all
        run_top B 256 64 all
        run_top A 4096 64 full
        run_top B 4096 64 full
        step coverage-A run_coverage A 256
        step coverage-B run_coverage B 256
        step four-state-rtl-A run_four_state rtl A
        step four-state-rtl-B run_four_state rtl B
        step gate run_gate ;;
    *)
        echo "unknown mode $mode"
        echo "0 passed, 1 failed"
        exit 2 ;;
esac

# a listed miss that passes must leave the list, or the list stops meaning anything
for name in "${unlisted_passes[@]}"; do
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name passes but is still listed in $known_file"
done
if [[ $known -ne 0 ]]; then
    echo "known misses ($known, see $known_file): ${known_names[*]}"
fi
if [[ $failed -ne 0 ]]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
