#!/bin/sh
units=${1:?usage: units.sh ROT_UNITS [OUT [CASES]]}
case "$units" in
    [1-4]) ;;
    *) echo "ROT_UNITS must be 1 to 4, not $units"; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
out=${2:-build/units/units_$units}
cases=${3:-tests/cases/units_$units}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
runs="workload core_reset reg_reset tag_errors backpressure saturation zero_offdiag single_carrier registers overrun high_k
    overrun_race spread_carriers"
failed=0

if [ ! -s "$cases/workload.hdr" ]; then
    echo "FAIL  no cases in $cases"
    exit 1
fi
rm -rf "$out/model" "$out/cases.diff"
mkdir -p "$out/model"
out=$(cd "$out" && pwd)
cases=$(cd "$cases" && pwd)

# CASES AGAINST THE MODEL
# Committed cases must equal what the model makes now, or the runs check an old model.
python3 model/make_cases.py "$units" --out "$out/model" > "$out/make_cases.log" 2>&1 || {
    tail -5 "$out/make_cases.log"; echo "FAIL  the model could not make the cases"; failed=1; }
python3 tb/make_overrun_race.py --units "$units" --out "$out/model" >> "$out/make_cases.log" 2>&1 || {
    tail -5 "$out/make_cases.log"; echo "FAIL  the model could not make the overrun_race case"; failed=1; }
stale=0
for made in "$out"/model/*; do
    cmp "$made" "$cases/${made##*/}" >> "$out/cases.diff" 2>&1 || stale=1
done
if [ $stale -eq 0 ] && [ -s "$out/model/workload.hdr" ]; then
    echo "pass  cases in $cases equal the model's at $units units"
else
    echo "FAIL  cases in $cases differ from the model's at $units units ($out/cases.diff)"
    failed=1
fi

# SOURCES
python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))" \
    > "$out/design.f" || { echo "FAIL  no source list in design.json"; exit 1; }
sed "s|^|$root/|" "$out/design.f" > "$out/sources.f"
cat >> "$out/sources.f" <<SOURCES
+define+ROT_UNITS=$units
+define+CASE_FOLDER=\"$cases\"
-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
+define+FUNCTIONAL
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
-nospecify
SOURCES

# RUNS
printf '%-15s %-6s %6s %15s %10s %8s\n' run result units channel_cycles cycles seconds
passed=0
missed=0
for run in $runs; do
    log=$out/$run.log
    start=$(date +%s.%N)
    timeout 300 poppy sim -f "$out/sources.f" --top ifd_tb --seed 1 --threads 1 --build-threads 1 \
        +test=$run > "$log" 2>&1
    status=$?
    seconds=$(echo "$start $(date +%s.%N)" | awk '{ printf "%.1f", $2 - $1 }')

    # A run passes only on exit 0 with its own pass line, at the count asked for. The units shown are
    # CONFIG's where the run prints them, else the case's, which the bench compares with CONFIG.
    result=pass
    [ $status -eq 0 ] || result=FAIL
    grep -q '^BENCH PASS' "$log" || result=FAIL
    grep -q '^BENCH FAIL' "$log" && result=FAIL
    case_units=$(sed -n 's/^case .*, \([0-9]*\) rotation units$/\1/p' "$log")
    [ -z "$case_units" ] || [ "$case_units" = "$units" ] || result=FAIL
    figure_units=$(sed -n 's/^FIGURE rotation_units //p' "$log")
    channel_cycles=$(sed -n 's/^FIGURE channel_cycles //p' "$log")
    cycles=$(sed -n 's/^FIGURE cycles //p' "$log")
    if [ "$run" = workload ] && { [ "$figure_units" != "$units" ] || [ -z "$channel_cycles" ]; }; then
        result=FAIL
    fi
    if [ $result = pass ]; then
        passed=$((passed + 1))
    else
        missed=$((missed + 1))
    fi

    printf '%-15s %-6s %6s %15s %10s %8s\n' "$run" $result "${figure_units:-${case_units:--}}" \
        "${channel_cycles:--}" "${cycles:--}" "$seconds"
    if [ $result = FAIL ]; then
        { grep -m 3 '^BENCH FAIL' "$log" || tail -3 "$log"; } | sed 's/^/    /'
        [ $status -eq 124 ] && echo "    stopped after 300 s"
    fi
done

echo "$passed passed, $missed failed"
[ $missed -eq 0 ] && [ $failed -eq 0 ]
