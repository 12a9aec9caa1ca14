#!/bin/bash
# run from the project's root by $(call prove_netlist,...) in tools/tools.mk
set -euo pipefail

gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
started=$(date +%s)

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs one level down
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"

finish() {
    echo "$1" > "$work/result"
    echo "equivalence of $EQUIV_TOP: $1 after $(( $(date +%s) - started )) s ($EQUIV_NETLIST)"
    [ "$1" = equivalent ] || exit 1
}

[ -f "$EQUIV_NETLIST" ] || finish "no netlist"

# reference
lib_args=()
for lib in $EQUIV_LIBS; do
    lib_args+=(--lib "$lib")
done
box_args=()
for box in $EQUIV_BOXES; do
    box_args+=(--blackbox "$box")
done
if ! "$gatesyn" ref --top "$EQUIV_TOP" "${lib_args[@]}" "${box_args[@]}" \
        --remove-port "$EQUIV_SCAN_OUT" --threads "$EQUIV_THREADS" \
        --findings "$work/ref.findings" -o "$work/in/ref.v" $EQUIV_FILES > "$work/ref.log" 2>&1; then
    tail -n 20 "$work/ref.log"
    finish "reference refused"
fi

# Instance pins that scan insertion rewires (a tile's scan inputs behind the
# spine's segments) are tied to zeros in both designs: with the scan enable
# held at 0 nothing reads them, and the tile is compared at its pins.
tie_args=()
for tie in ${EQUIV_TIE_PINS:-}; do
    tie_args+=(--tie-pin "$tie")
done
if [ ${#tie_args[@]} -gt 0 ]; then
    if ! python3 tools/equiv/netlist_copy.py --tie-only "${tie_args[@]}" \
            "$work/in/ref.v" "$work/in/ref_tied.v" > "$work/tie.log" 2>&1; then
        cat "$work/tie.log"
        finish "reference refused"
    fi
    mv "$work/in/ref_tied.v" "$work/in/ref.v"
fi

# an x of the reference (a read past an array's end, say) may be any value
# in the netlist; a read before its write means that simulation and the
# netlist differ, which the proof does not see
golden_x=free
if grep -qE '^(x|z|undriven|full_case|parallel_case) ' "$work/ref.findings"; then
    golden_x=dont_care
fi
grep -E '^(x|z|undriven|full_case|parallel_case|latch|timing) ' "$work/ref.findings" \
    | sed 's/^/reference finding: /' || true

# netlist copy
if ! python3 tools/equiv/netlist_copy.py --remove-port "$EQUIV_SCAN_OUT" "${tie_args[@]}" \
        "$EQUIV_NETLIST" "$work/in/net.v" > "$work/copy.log" 2>&1; then
    cat "$work/copy.log"
    finish "netlist refused"
fi

# synthesis stages, which guide the search and are not believed
hints=""
if [ -n "${EQUIV_HINTS:-}" ]; then
    [ -d "$EQUIV_HINTS" ] || finish "no hints"
    cp -r "$EQUIV_HINTS" "$work/in/hints"
    hints="in/hints"
fi

# job, run in another folder, so with full library paths
libs=()
for lib in $EQUIV_LIBS; do
    libs+=("$(realpath "$lib")")
done
quoted() {
    local sep=""
    printf "["
    for word in "$@"; do
        printf "%s'%s'" "$sep" "$word"
        sep=", "
    done
    printf "]"
}
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$EQUIV_TOP'"
    echo "verilog_design2_top: '$EQUIV_TOP'"
    echo "liberty_files: $(quoted "${libs[@]}")"
    echo "clock: $(quoted $EQUIV_CLOCKS)"
    echo "constants: {$EQUIV_SCAN_ENABLE: 0}"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
        echo "control_rule: off"
    fi
    if [ -n "$hints" ]; then
        echo "hints: ['$hints']"
    fi
    echo "threads: $EQUIV_THREADS"
    echo "budget_wall_s: $EQUIV_WALL"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# proof; only exit 0 is a proof, and 2 (no answer) fails like a difference
cd "$work"
status=0
"$eqcheck" --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict|diagnosis' eqcheck.out | cut -c 1-400 || true
case $status in
    0) finish equivalent ;;
    1) finish different ;;
    2) finish "no answer" ;;
    3) finish "netlist refused" ;;
    4) finish "job refused" ;;
    *) finish "not run (exit $status)" ;;
esac
