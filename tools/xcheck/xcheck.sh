#!/bin/sh
# Runs from the project root or from a copy of its rtl/ and tools/xcheck/
out=${1:-build/xcheck}
seed=${SEED:-1}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

mkdir -p "$out"

# Kit models as they are: the gating cell with its primitives, the SRAMs' functional views
poppy sim -f tools/xcheck/ifd_xcheck.f \
    -v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
    -v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    +define+FUNCTIONAL \
    -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    -v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    -v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    -nospecify --threads 2 --build-threads 2 \
    --top ifd_xcheck_tb --seed $seed > "$out/xcheck.log" 2>&1
status=$?
grep -q "XCHECK PASS" "$out/xcheck.log" || status=1

grep -E "XCHECK (PASS|FAIL|UNKNOWN|RESET)" "$out/xcheck.log" || tail -20 "$out/xcheck.log"
exit $status
