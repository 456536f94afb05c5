#!/bin/bash
# Hand-off SDC of one level and mode, written and read back by the timer
#
#   handoff_sdc.sh write LEVEL MODE OUTPUT
#   handoff_sdc.sh check LEVEL MODE SDC WRITE_LOG
#
# Both take LIB_FILES, NETLIST_FILE, SPEF_FILE, STA (the timer's command) and
# WORK (the folder for logs) from the environment.

set -u
action=$1
level=$2
mode=$3

# Errors or warnings while a session reads its SDC, and the session's figures
read_clean() {
    awk '/^READ_SDC begin/ { reading = 1; next } /^READ_SDC end/ { reading = 0; done = 1; next }
        reading && /[Ee]rror|[Ww]arning/ { print; bad = 1 } END { exit (bad || !done) }' "$1"
}
figures() {
    grep -m1 '^TIMING ' "$1"
}

# Read back alone
# The figures must equal those of the session that read the project's
# constraints: same timer, netlist and parasitics.
check() {
    local sdc=$1 write_log=$2
    local log=$WORK/${level}_${mode}.read_back.log
    if grep -nE '^[[:space:]]*source[[:space:]]' "$sdc"; then
        echo "FAIL sdc_${level}_${mode}: $sdc still sources a file"
        return 1
    fi
    env LEVEL="$level" MODE="$mode" SDC_FILE="$sdc" $STA -no_init -exit scripts/handoff_sdc.tcl > "$log" 2>&1
    local status=$?
    if ! read_clean "$log" || [ $status -ne 0 ] || [ -z "$(figures "$log")" ]; then
        echo "FAIL sdc_${level}_${mode}: $sdc does not read back cleanly ($log)"
        return 1
    fi
    if [ "$(figures "$log")" != "$(figures "$write_log")" ]; then
        echo "FAIL sdc_${level}_${mode}: read back alone, $sdc gives '$(figures "$log")' against '$(figures "$write_log")' from constraints/${level}_${mode}.sdc"
        return 1
    fi
    echo "PASS sdc_${level}_${mode}: read back alone, $(figures "$log")"
}

mkdir -p "$WORK"
case $action in
    write)
        output=$4
        log=$WORK/${level}_${mode}.write.log
        env LEVEL="$level" MODE="$mode" SDC_FILE="constraints/${level}_${mode}.sdc" OUTPUT_FILE="$output.written" \
            $STA -no_init -exit scripts/handoff_sdc.tcl > "$log" 2>&1
        status=$?
        if ! read_clean "$log" || [ $status -ne 0 ] || [ ! -s "$output.written" ] || [ -z "$(figures "$log")" ]; then
            tail -n 5 "$log"
            echo "FAIL sdc_${level}_${mode}: constraints/${level}_${mode}.sdc not resolved ($log)"
            exit 1
        fi
        check "$output.written" "$log" || exit 1
        mv "$output.written" "$output"
        ;;
    check)
        check "$4" "$5" || exit 1
        ;;
    *)
        echo "handoff_sdc.sh: write or check, not $action"
        exit 2
        ;;
esac
