#!/usr/bin/env bash
# Equivalence run of one netlist against the RTL reference
set -u -o pipefail

fail() { echo "prove.sh: $*" >&2; exit 1; }

for name in LEVEL NETLIST REF STAGES RUN_DIR LIBS CLOCKS THREADS BUDGET_S EQCHECK; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
[ -x "$EQCHECK" ] || fail "eqcheck not found ($EQCHECK)"
for file in "$NETLIST" "$REF" "$REF.boxes" $LIBS; do
  [ -s "$file" ] || fail "missing input $file"
done
[ -f "$STAGES/ladder.txt" ] || fail "missing synthesis stages in $STAGES"
NETLIST=$(realpath "$NETLIST")
REF=$(realpath "$REF")
STAGES=$(realpath "$STAGES")

# Treat scan flops as stitched chains
scan_flops=$(grep -c -E '^\s*SDF[A-Za-z0-9_]+\s' "$NETLIST" || true)
scan=${SCAN:-$([ "$scan_flops" -gt 0 ] && echo 1 || echo 0)}
echo "eqcheck: $LEVEL, $NETLIST ($scan_flops scan flops, scan handling $scan)"
if [ "$scan" = 1 ]; then
  [ -s "${REF_NOSCAN:-}" ] && [ -s "$REF_NOSCAN.boxes" ] || fail "missing reference without scan outputs (REF_NOSCAN)"
  REF_NOSCAN=$(realpath "$REF_NOSCAN")
fi

# Work in the real folder with the inputs one level below, since eqcheck
# refuses symbolic links in its paths and inputs in its working folder
rm -rf "$RUN_DIR"
mkdir -p "$RUN_DIR/in"
run_dir=$(realpath "$RUN_DIR")
cd "$run_dir" || fail "cannot enter $run_dir"
cp -r "$STAGES" in/stages || fail "cannot copy the stages"

# Take the scan outputs off a copy of the netlist
if [ "$scan" = 1 ]; then
  python3 "$TOOLS_DIR/remove_ports.py" "$NETLIST" in/netlist.v --top "$LEVEL" --port scan_out || exit 1
  cp "$REF_NOSCAN" in/ref.v && cp "$REF_NOSCAN.boxes" in/ref.v.boxes || fail "cannot copy the reference"
else
  cp "$NETLIST" in/netlist.v && cp "$REF" in/ref.v && cp "$REF.boxes" in/ref.v.boxes || fail "cannot copy the inputs"
fi

# Write the job
quoted() { local sep=""; for word in "$@"; do printf "%s'%s'" "$sep" "$word"; sep=", "; done; }
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$LEVEL'"
  echo "verilog_design2_top: '$LEVEL'"
  echo "liberty_files: [$(quoted $LIBS)]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(quoted $CLOCKS)]"
  # Several clocks leave glitches and crossings to the constraints and the testbench
  [ "$(echo $CLOCKS | wc -w)" -gt 1 ] && echo "control_rule: off"
  [ "$scan" = 1 ] && echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: $BUDGET_S"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

# Run the proof, where only exit 0 passes
echo "eqcheck: running in $run_dir, $THREADS threads, at most $BUDGET_S s"
start=$(date +%s%N)
"$EQCHECK" --config job.yaml > run.log 2>&1
code=$?
milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
seconds="$((milliseconds / 1000)).$((milliseconds % 1000 / 100))"

grep -m 1 'Verdict:' run.log | sed 's/^.*\] //'
case $code in
  0) verdict="EQUIVALENT" ;;
  1) verdict="NOT EQUIVALENT" ;;
  2) verdict="UNDECIDED" ;;
  *) verdict="NOT RUN (exit $code)" ;;
esac
printf '%s %s: %s in %s s\n' "$LEVEL" "$(basename "$RUN_DIR")" "$verdict" "$seconds" | tee summary.txt
if [ $code -ne 0 ]; then
  grep -m 20 -i -E 'error|differ|not equivalent|unproved|refused' run.log
  echo "eqcheck: log in $run_dir/run.log"
  exit 1
fi
