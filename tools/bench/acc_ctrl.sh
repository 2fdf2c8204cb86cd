#!/bin/sh
# Runs from the project root
out=${1:-build/bench_acc_ctrl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

mkdir -p "$out"

# The gating cell comes from the kit's models, as in the reset check
poppy sim rtl/ifd_clock_gate.sv rtl/ifd_acc_ctrl.sv tb/ifd_acc_ctrl_tb.sv \
    -v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
    -v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    +define+FUNCTIONAL -nospecify --threads 1 --build-threads 2 \
    --top ifd_acc_ctrl_tb --seed 1 > "$out/bench.log" 2>&1
status=$?
grep -q "^BENCH PASS" "$out/bench.log" || status=1

grep -E "saturated bit|BENCH|rror" "$out/bench.log" || tail -20 "$out/bench.log"
exit $status
