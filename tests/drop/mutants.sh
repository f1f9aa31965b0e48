#!/usr/bin/env bash
# =============================================================================
# mutants.sh
# Mutants of the dropped-muon logic against its bench
# =============================================================================

# usage: tests/drop/mutants.sh RTL_DIR OUT_DIR
# Each mutant is one edit of a copy of the RTL. The dropped-muon
# bench must fail on every one; an edit that does not apply fails the check.

set -u
source_dir=$1
out_dir=$2
files=$(python3 -c 'import json; print(" ".join(f.split("/")[-1] for f in json.load(open("design.json"))["files"]))')
survived=0
failed=0

mutant() {
    local name=$1 file=$2 edit=$3
    local dir=$out_dir/$name
    rm -rf "$dir" && mkdir -p "$dir/rtl"
    cp "$source_dir"/*.sv "$dir/rtl/"
    sed -i "$edit" "$dir/rtl/$file"
    if cmp -s "$dir/rtl/$file" "$source_dir/$file"; then
        echo "MUTANT $name: the edit does not apply"
        failed=$((failed + 1))
        return
    fi
    local sources=""
    for f in $files; do
        sources="$sources $dir/rtl/$f"
    done
    make --no-print-directory drop-run DROP_SOURCES="$sources" DROP_LOG="$dir/drop.log" > "$dir/make.log" 2>&1
    if grep -q '^BENCH PASS' "$dir/drop.log"; then
        echo "MUTANT $name: survived"
        survived=$((survived + 1))
    elif grep -q 'CHECK FAILED' "$dir/drop.log"; then
        echo "MUTANT $name: caught, $(grep -m 1 'CHECK FAILED' "$dir/drop.log" | sed 's/^ *[0-9.]* ns *CHECK FAILED *//')"
    else
        echo "MUTANT $name: the bench did not finish ($dir/drop.log)"
        failed=$((failed + 1))
    fi
}

# Flag rules
mutant armed_never_set      gate_events.sv 's/drop_armed <= muon_dropped | (drop_armed \& !muon_offered);/drop_armed <= drop_armed \& !muon_offered;/'
mutant flag_never_set       gate_events.sv 's/drop_flag <= muon_dropped | (drop_flag \& !drop_clear);/drop_flag <= drop_flag \& !drop_clear;/'
mutant flags_kept_at_start  gate_events.sv '/end else if (run_start) begin/{n;s/drop_armed <= 1.b0;/drop_armed <= drop_armed;/;n;s/drop_flag <= 1.b0;/drop_flag <= drop_flag;/}'

# Clear condition
mutant clear_without_armed  gate_events.sv 's/assign drop_clear = !drop_armed \& !muon_waiting/assign drop_clear = !muon_waiting/'
mutant clear_without_fifo   gate_events.sv 's/assign drop_clear = !drop_armed \& !muon_waiting/assign drop_clear = !drop_armed/'
mutant clear_without_head   gate_unit.sv   's/\.muon_waiting   (key_valid | muon_held),/.muon_waiting   (key_valid),/'
mutant clear_without_merge  gate_events.sv 's/ \& !(merge_valid \& !merge_side)$//'
mutant clear_side_inverted  gate_events.sv 's/!(merge_valid \& !merge_side)$/!(merge_valid \& merge_side)/'
mutant clear_without_stage2 gate_events.sv 's/^\( *\)\& !(stage2_valid \& stage2_muon);/\1;/'

# Mark
mutant mark_off             gate_events.sv 's/assign drop_mark = drop_flag \& !test_mode;/assign drop_mark = 1'"'"'b0;/'
mutant vetoed_without_mark  gate_events.sv 's/latest_vetoed <= push_pile;/latest_vetoed <= stage3_flag;/'
mutant pile_without_mark    gate_events.sv 's/next_pile\[slot\] = push_pile;/next_pile[slot] = stage3_flag;/'

echo "MUTANTS: $survived survived, $failed could not run"
test $survived -eq 0 && test $failed -eq 0
