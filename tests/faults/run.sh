#!/usr/bin/env bash
# Plant each row of the fault table in its own copy of the tree and require its check to fail there
set -uo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"
table=tests/faults/table.csv
if [[ ! -s $table ]]; then
    echo "faults: $table is missing or empty"
    exit 1
fi

# a row whose line was renamed, moved or rewritten must be moved with it before anything runs
if ! python3 scripts/plant_faults.py check; then
    echo "faults: 0 caught, the table does not match the tree"
    exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Every copy is taken from one commit, so the clean run and the planted runs see the same files even while
# the working tree changes.
revision=$(git rev-parse HEAD)
echo "faults: planting into copies of $revision"

# The clean and planted runs go side by side, so each Verilator build gets a few cores of its own.
export JOBS=${JOBS:-4}

copy_tree() {
    mkdir -p "$1/build"
    git archive "$revision" | tar -xf - -C "$1"
}

field() {
    python3 -c 'import csv, sys
row = next(r for r in csv.DictReader(open(sys.argv[1])) if r["id"] == sys.argv[2])
print(row[sys.argv[3]])' "$table" "$1" "$2"
}

# a check, run in a fresh copy, leaves its exit code beside its log
run_in_copy() {
    local name=$1 check=$2 id=${3:-}
    local copy=$work/$name
    copy_tree "$copy"
    if [[ -n $id ]] && ! python3 scripts/plant_faults.py apply --root "$copy" "$id" > "$copy.plant" 2>&1; then
        echo plant > "$copy.status"
        return
    fi
    (cd "$copy" && eval "$check") > "$copy.log" 2>&1
    echo $? > "$copy.status"
    rm -rf "$copy"
}

ids=$(python3 -c 'import csv, sys; print(" ".join(r["id"] for r in csv.DictReader(open(sys.argv[1]))))' "$table")
declare -A check_number=()
judged=()
checks=0
for id in $ids; do
    check=$(field "$id" check)
    note=$(field "$id" note)

    # a fault shown to be equivalent stays in the table and is not judged
    if [[ $note == equivalent* ]]; then
        echo "fault $id: listed as $note"
        continue
    fi
    judged+=("$id")
    if [[ -z ${check_number[$check]:-} ]]; then
        checks=$((checks + 1))
        check_number[$check]=$checks
        run_in_copy "clean-$checks" "$check" &
    fi
    run_in_copy "fault-$id" "$check" "$id" &
done
wait

caught=0
missed=0
for id in "${judged[@]}"; do
    check=$(field "$id" check)
    clean=$work/clean-${check_number[$check]}
    status=$(cat "$work/fault-$id.status" 2> /dev/null || echo none)

    # a check only counts if it passes on the clean tree
    if [[ $(cat "$clean.status" 2> /dev/null) != 0 ]]; then
        echo "fault $id: not judged, its check '$check' fails without the fault:"
        tail -n 20 "$clean.log" 2> /dev/null
        missed=$((missed + 1))
    elif [[ $status == plant ]]; then
        echo "fault $id: could not be planted"
        cat "$work/fault-$id.plant"
        missed=$((missed + 1))
    elif [[ ! $status =~ ^[0-9]+$ ]]; then
        echo "fault $id: the planted run did not finish"
        missed=$((missed + 1))
    elif [[ $status == 0 ]]; then
        echo "fault $id: MISSED by '$check' ($(field "$id" file): $(field "$id" operator))"
        missed=$((missed + 1))
    else
        echo "fault $id: caught by '$check', last lines:"
        tail -n 3 "$work/fault-$id.log" | sed 's/^/    /'
        caught=$((caught + 1))
    fi
done

echo "faults: $caught caught, $missed missed"
[[ $missed -eq 0 && $caught -ge 3 ]]
