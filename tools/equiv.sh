#!/usr/bin/env bash
# Equivalence of a layout stage's netlist with the RTL, by eqcheck
set -euo pipefail
stage=$1

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder down.
work=$(realpath "$RESULTS_DIR")/equiv_$stage
rm -rf "$work"
mkdir -p "$work/in"

# Reference from the RTL
# Scan is compared with scan_en held at 0, and scan_out comes off both sides.
libs=()
for lib in $LIB_FILES; do
  case $lib in
    *.gz) gunzip -c "$lib" > "$work/in/$(basename "${lib%.gz}")"; libs+=("in/$(basename "${lib%.gz}")") ;;
    *) cp "$lib" "$work/in/"; libs+=("in/$(basename "$lib")") ;;
  esac
done
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$work/$lib")
done
gatesyn ref --top "$TOP" "${lib_flags[@]}" --remove-port scan_out \
  --findings "$work/findings.txt" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

# Where the RTL leaves values open (x, undriven nets, full or parallel cases),
# any value of the netlist passes there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/findings.txt"; then
  golden_x=dont_care
fi

# The layout's netlist, with scan_out turned into an inner wire
python3 - "$RESULTS_DIR/$stage.v" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\bscan_out,\s*", "", text, count=1)
text = re.sub(r",\s*scan_out\)", ")", text, count=1)
text = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)scan_out;", r"wire \1scan_out;", text)
open(sys.argv[2], "w").write(text)
PY
cp -r "$RESULTS_DIR/1_synth.stages" "$work/in/stages"

# Job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $TOP"
  echo "verilog_design2_top: $TOP"
  echo "liberty_files:"
  for lib in "${libs[@]}"; do
    echo "  - '$lib'"
  done
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$(echo $EQUIV_CLOCKS | sed "s/ /, /g")]"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "ignored_cells: [TAPCELL_ASAP7_75t_L]"
  echo "threads: $NUM_CORES"
  echo "budget_wall_s: 1800"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
if eqcheck --config job.yaml > run.log 2>&1; then
  tail -n 3 run.log
  echo "EQUIVALENT: $stage of $TOP"
else
  status=$?
  tail -n 20 run.log
  echo "NOT PROVED (exit $status): $stage of $TOP"
  exit 1
fi
