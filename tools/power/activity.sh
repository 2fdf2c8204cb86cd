#!/bin/sh
out=${1:?usage: activity.sh OUT}
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root" || exit 2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=${POWER_SIM_THREADS:-4}

rm -f "$out/workload.saif" "$out/workload.log"

# SOURCES
# The block and the locked testbench as sign-off lists them, under the activity bench. POWER_DESIGN names another
# design description (designs/ifd_dual.json), whose defines then go to the simulator with their quotes escaped,
# because it strips bare quotes from a line of its file list.
design=${POWER_DESIGN:-design.json}
python3 - "$design" > "$out/sources.f" <<'SOURCES' || { echo "FAIL  no source list in $design"; exit 1; }
import json, sys
design = json.load(open(sys.argv[1]))
defines = design.get("defines", []) + design["bench"].get("defines", [])
print("\n".join(design["files"] + design["bench"]["files"] + ["+define+" + d.replace('"', '\\"') for d in defines]))
SOURCES
cat >> "$out/sources.f" <<SOURCES
tools/power/ifd_power_tb.sv
-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
+define+FUNCTIONAL
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
-nospecify
SOURCES

# WORKLOAD RUN
# The whole run, reset included, at the design description's period, as sign-off's power check takes it. Only the block
# is recorded, as toggle counts and times at each level, and its arrays too, since many registers are arrays.
period=$(python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"))' "$design")
start=$(date +%s)
poppy sim -f "$out/sources.f" --top ifd_power_tb --seed 1 --threads "$threads" --build-threads "$threads" \
    --activity "$out/workload.saif" --activity-scope ifd_power_tb.bench.dut \
    +vcd_arrays +test=workload +period_ns=$period > "$out/workload.log" 2>&1
status=$?
echo "workload run $(( $(date +%s) - start )) s" > "$out/runtime.txt"

grep -E "^(FIGURE cycles|ACTIVITY|BENCH)" "$out/workload.log"
if [ $status -ne 0 ] || ! grep -qx "BENCH PASS" "$out/workload.log" || grep -q "BENCH FAIL" "$out/workload.log"; then
    tail -20 "$out/workload.log"
    echo "FAIL  the workload run did not pass (exit $status)"
    exit 1
fi
if ! grep -q "^(INSTANCE dut" "$out/workload.saif" 2>/dev/null; then
    echo "FAIL  no activity of the block in $out/workload.saif"
    exit 1
fi
echo "pass  activity of the workload in $out/workload.saif ($(du -h "$out/workload.saif" | cut -f1))"
