#!/bin/sh
layout=${1:?usage: scan_sim.sh LAYOUT.def [OUT [NETLIST]]}
out=${2:-build/scan}
netlist=$3
platform=$FLOW_HOME/platforms/ihp-sg13g2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

mkdir -p "$out"
start=$(date +%s)

# NETLIST FROM THE LAYOUT
# A netlist given as the third argument is traced and simulated in its place, as for a changed copy
if [ -z "$netlist" ]; then
    netlist=$out/ifd_scan.v
    BUILD_DIR=$out LAYOUT_THREADS=2 SCAN_DEF=$layout SCAN_NETLIST=$netlist \
        laypnr -exit tools/scan/netlist.tcl > "$out/netlist.log" 2>&1 || { tail -20 "$out/netlist.log"; exit 1; }
fi

# CHAINS
python3 scripts/scan_chains.py --netlist "$netlist" --config flow/config.tcl --lengths "$out/lengths.f" \
    --liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    --liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    --liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib | tee "$out/chains.log"
chains=0
grep -q "SCAN CHAINS PASS" "$out/chains.log" || chains=1

# SHIFT SIMULATION
# The kit's cell models without their timing, and the memories' functional views
poppy sim tools/scan/scan_tb.sv "$netlist" -f "$out/lengths.f" \
    -v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
    -v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    +define+FUNCTIONAL \
    -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    -v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    -v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    -nospecify --threads 2 --build-threads 2 \
    --top scan_tb > "$out/shift.log" 2>&1
shift=$?
grep -q "SCAN SHIFT PASS" "$out/shift.log" || shift=1
grep -E "^ *chain|^ *[0-9]+ +[0-9-]+ +[0-9-]+ |SCAN SHIFT" "$out/shift.log" || tail -20 "$out/shift.log"

echo "scan check $(( $(date +%s) - start )) s"
[ $chains -eq 0 ] && [ $shift -eq 0 ]
