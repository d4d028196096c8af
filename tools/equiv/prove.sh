#!/bin/sh
set -eu

# Runs in WORK_DIR, which must be a real path: the checker refuses symbolic links, and
# its inputs must lie one folder below the folder it runs in.
work=${WORK_DIR:?}
rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
lib_options=""
for lib in $LIB_FILES; do
    lib_options="$lib_options --lib $lib"
done
box_options=""
for box in ${BLACKBOX:-}; do
    box_options="$box_options --blackbox $box"
done
gatesyn ref --top "$DESIGN_NAME" $lib_options $box_options --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" $VERILOG_FILES > "$work/ref.log" 2>&1 \
    || { tail -n 20 "$work/ref.log"; exit 5; }

# NETLIST
python3 tools/equiv/drop_ports.py "$NETLIST" "$work/in/net.v" --top "$DESIGN_NAME" --port scan_out
if [ -n "${BREAK_CELLS:-}" ]; then
    cell_options=""
    for cell in $BREAK_CELLS; do
        cell_options="$cell_options --cell $cell"
    done
    python3 tools/equiv/break_gate.py "$work/in/net.v" "$work/in/broken.v" $cell_options
    mv "$work/in/broken.v" "$work/in/net.v"
fi

# HINTS
# The stages of synthesis instantiate the black boxes without defining them, and the checker
# skips a stage with an undefined module, so each stage file gets the empty modules.
cp -r "$STAGES_DIR" "$work/in/stages"
if [ -n "${BLACKBOX:-}" ]; then
    for stage in "$work"/in/stages/*.v; do
        grep -q "^module ${BLACKBOX%% *}\b" "$stage" || cat "$work/in/ref.v.boxes" >> "$stage"
    done
fi

# JOB
{
    cat "$JOB_FILE"
    printf 'liberty_files: [%s]\n' "$(echo $LIB_FILES | sed 's/ /, /g')"
} > "$work/job.yaml"

# PROOF
# The exit code is kept apart, because a failed step above also ends this script with 1.
status=0
( cd "$work" && eqcheck --config job.yaml > run.log 2>&1 ) || status=$?
echo "$status" > "$work/exit_code"
grep -h 'Verdict:' "$work/run.log" | sed 's/^.*Verdict: //' || echo "no verdict (exit $status)"
exit "$status"
