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

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Every copy is taken from one commit, so the clean run and the planted runs see the same files even while
# the working tree changes.
revision=$(git rev-parse HEAD)
echo "faults: planting into copies of $revision"

copy_tree() {
    mkdir -p "$1/build"
    git archive "$revision" | tar -xf - -C "$1"
}

field() {
    python3 -c 'import csv, sys
row = next(r for r in csv.DictReader(open(sys.argv[1])) if r["id"] == sys.argv[2])
print(row[sys.argv[3]])' "$table" "$1" "$2"
}

ids=$(python3 -c 'import csv, sys; print(" ".join(r["id"] for r in csv.DictReader(open(sys.argv[1]))))' "$table")
declare -A baseline=()
checks=0
caught=0
missed=0

for id in $ids; do
    check=$(field "$id" check)
    note=$(field "$id" note)

    # a fault shown to be equivalent stays in the table and is not judged
    if [[ $note == equivalent* ]]; then
        echo "fault $id: listed as $note"
        continue
    fi

    # a check only counts if it passes on the clean tree
    if [[ -z ${baseline[$check]:-} ]]; then
        checks=$((checks + 1))
        clean=$work/clean-$checks
        copy_tree "$clean"
        if (cd "$clean" && eval "$check") > "$clean.log" 2>&1; then
            baseline[$check]=pass
        else
            baseline[$check]=fail
            echo "faults: check '$check' fails on the clean tree:"
            tail -n 20 "$clean.log"
        fi
        rm -rf "$clean"
    fi
    if [[ ${baseline[$check]} != pass ]]; then
        echo "fault $id: not judged, its check fails without the fault"
        missed=$((missed + 1))
        continue
    fi

    copy=$work/fault-$id
    copy_tree "$copy"
    if ! python3 scripts/plant_faults.py apply --root "$copy" "$id"; then
        echo "fault $id: could not be planted"
        missed=$((missed + 1))
        rm -rf "$copy"
        continue
    fi
    if (cd "$copy" && eval "$check") > "$copy.log" 2>&1; then
        echo "fault $id: MISSED by '$check' ($(field "$id" file): $(field "$id" operator))"
        missed=$((missed + 1))
    else
        echo "fault $id: caught by '$check', last lines:"
        tail -n 3 "$copy.log" | sed 's/^/    /'
        caught=$((caught + 1))
    fi
    rm -rf "$copy"
done

echo "faults: $caught caught, $missed missed"
[[ $missed -eq 0 && $caught -ge 3 ]]
