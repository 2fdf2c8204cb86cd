#!/bin/sh
copy=${1:?usage: eco.sh COPY [OUT]}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${2:-$root/build/eco/bench}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

if [ ! -s "$copy/design.json" ]; then
    echo "FAIL  no design.json in $copy"
    exit 1
fi
mkdir -p "$out"
out=$(cd "$out" && pwd)
copy=$(cd "$copy" && pwd)
rm -f "$out"/*.log

# SOURCES
# Sources and runs come from the copy's design.json, so the runs are those that sign-off would take.
python3 -c "import json; d = json.load(open('$copy/design.json')); print('\n'.join(d['files'] + d['bench']['files']))" \
    > "$out/design.f" || { echo "FAIL  no source list in $copy/design.json"; exit 1; }
python3 -c "import json; d = json.load(open('$copy/design.json')); print('\n'.join(d['bench']['plusargs']))" \
    > "$out/runs.txt" || { echo "FAIL  no runs in $copy/design.json"; exit 1; }
sed "s|^|$copy/|" "$out/design.f" > "$out/sources.f"
cat >> "$out/sources.f" <<SOURCES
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
# The bench reads tests/cases from the folder it runs in, so each run starts in the copy.
printf '%-36s %-6s %10s %8s\n' run result cycles seconds
passed=0
missed=0
while read -r plusargs; do
    name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/_/g' -e 's/[=,]/_/g')
    log=$out/$name.log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    (cd "$copy" && timeout 600 poppy sim -f "$out/sources.f" --top ifd_tb --seed 1 --threads 1 --build-threads 2 \
        $plusargs > "$log" 2>&1)
    status=$?
    seconds=$(echo "$start $(date +%s.%N)" | awk '{ printf "%.1f", $2 - $1 }')

    # A run passes only on exit 0 with its pass line and no failure line.
    result=pass
    [ $status -eq 0 ] || result=FAIL
    grep -q '^BENCH PASS' "$log" || result=FAIL
    grep -q '^BENCH FAIL' "$log" && result=FAIL
    cycles=$(sed -n 's/^FIGURE cycles //p' "$log")
    if [ $result = pass ]; then
        passed=$((passed + 1))
    else
        missed=$((missed + 1))
    fi

    printf '%-36s %-6s %10s %8s\n' "$plusargs" $result "${cycles:--}" "$seconds"
    if [ $result = FAIL ]; then
        { grep -m 3 '^BENCH FAIL' "$log" || tail -3 "$log"; } | sed 's/^/    /'
        [ $status -eq 124 ] && echo "    stopped after 600 s"
    fi
done < "$out/runs.txt"

echo "$passed passed, $missed failed"
[ $missed -eq 0 ] && [ $passed -gt 0 ]
