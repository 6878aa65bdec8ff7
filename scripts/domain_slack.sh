#!/bin/bash
# Worst slack of every clock domain pair of a spr_slice database, with text, CSV and reStructuredText tables
set -u

odb=$(realpath -e "$1" 2>/dev/null) || { echo "domain_slack: no database $1"; exit 1; }
out=$(realpath -m "${2:-build/clocks/slack}")
scripts=$(cd "$(dirname "$0")" && pwd)
shown=$(realpath -s -m --relative-to="$scripts/.." "$1")
cd "$scripts/.."
mkdir -p "$out"

scripts/parasitics.sh "$odb" "$out/parasitics" || exit 1

# One corner and one mode in each session
sessions=""
for corner in slow_1p08V_125C fast_1p32V_m40C; do
    spef=""
    if [ -f "$out/parasitics/$corner.spef" ]; then
        spef=$out/parasitics/$corner.spef
    fi
    for mode in func shift; do
        name=${corner%%_*}_$mode
        rm -f "$out/$name.txt" "$out/$name.csv"
        TIMING_ODB=$odb TIMING_SPEF=$spef SIGNOFF_CORNER=$corner SIGNOFF_MODE=$mode SLACK_DIR=$out \
            openroad -no_splash -exit -threads 1 scripts/domain_slack.tcl > "$out/$name.log" 2>&1 &
        sessions="$sessions $name"
    done
done
wait

# Text and CSV
failed=0
: > "$out/domain_slack.txt"
echo "corner,mode,launch,capture,setup_ns,setup_check,setup_from,setup_to,hold_ns,hold_check,hold_from,hold_to" > "$out/domain_slack.csv"
for name in $sessions; do
    if ! grep -q '^domain_slack: 0 pairs not timed$' "$out/$name.txt" 2>/dev/null; then
        echo "FAIL $name: see $out/$name.log" >> "$out/domain_slack.txt"
        failed=1
    fi
    cat "$out/$name.txt" >> "$out/domain_slack.txt" 2>/dev/null
    cat "$out/$name.csv" >> "$out/domain_slack.csv" 2>/dev/null
    echo >> "$out/domain_slack.txt"
done

# Excerpt for the run records
if [ -f "$out/parasitics/slow_1p08V_125C.spef" ]; then
    parasitics="parasitics extracted from the routing"
else
    parasitics="parasitics estimated from placement"
fi
utilization=$(sed -n 's/^core /Core /p' "$out/slow_func.txt" 2>/dev/null)
{
    echo "Slack by clock domain pair"
    echo "--------------------------"
    echo
    echo "Worst setup and hold slack in ns for each pair of launch and capture clocks,"
    echo "from \`\`$shown\`\` with $parasitics."
    echo "Port budgets count as the clock of their delay. Between clk_ring and the core"
    echo "clocks (clk_core, clk_half, clk_quarter) hold is cut by set_false_path -hold"
    echo "in both directions, and setup is checked against the handshake's"
    echo "set_max_delay -ignore_clock_latency bound."
    echo
    echo ".. list-table::"
    echo "   :header-rows: 1"
    echo
    echo "   * - mode"
    echo "     - launch"
    echo "     - capture"
    echo "     - setup, slow"
    echo "     - setup, fast"
    echo "     - hold, slow"
    echo "     - hold, fast"
    tail -n +2 "$out/domain_slack.csv" | awk -F, '
        { key = $2 " " $3 " " $4; if (!(key in seen)) { seen[key] = 1; order[++count] = key }
          corner = ($1 ~ /^slow/) ? "slow" : "fast"; setup[key, corner] = $5; hold[key, corner] = $9 }
        function cell(table, key, corner, check) {
            if (!((key, corner) in table) || table[key, corner] == "") {
                printf "domain_slack: %s %s has no %s figure\n", key, check, corner > "/dev/stderr"; empty = 1 }
            return table[key, corner] }
        END { for (i = 1; i <= count; i++) { split(order[i], part, " ")
                printf "   * - %s\n     - %s\n     - %s\n", part[1], part[2], part[3]
                printf "     - %s\n     - %s\n     - %s\n     - %s\n", cell(setup, order[i], "slow", "setup"), \
                    cell(setup, order[i], "fast", "setup"), cell(hold, order[i], "slow", "hold"), cell(hold, order[i], "fast", "hold") }
              exit empty }' || failed=1
    echo
    echo "$utilization."
} > "$out/domain_slack.rst"

cat "$out/domain_slack.txt"
if [ $failed -ne 0 ]; then
    echo "domain_slack: a pair, a session or a table cell is missing"
    exit 1
fi
echo "domain_slack: tables in $out/domain_slack.txt, .csv and .rst"
