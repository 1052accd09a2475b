#!/bin/bash
# ----------------------------------------------------------------------------
# request_queue_diff.sh : the request queue's outputs against an earlier commit
# ----------------------------------------------------------------------------
# With --bad every entry loads on every beat, and the run must fail.
set -euo pipefail
cd "$(dirname "$0")/.."
commit=$1
work=build/request_queue_diff
mkdir -p $work
git show "$commit:rtl/csu_cluster_request_queue.sv" \
  | sed 's/^module csu_cluster_request_queue/module queue_before/' > $work/before.sv
sed 's/^module csu_cluster_request_queue/module queue_after/' rtl/csu_cluster_request_queue.sv > $work/after.sv
if [ "${2:-}" = "--bad" ]; then
  sed -i "s/assign entry_load\[index\] = .*;/assign entry_load[index] = beat_valid;/" $work/after.sv
  grep -q "assign entry_load\[index\] = beat_valid;" $work/after.sv
fi
iverilog -g2012 -o $work/diff.vvp rtl/csu_pkg.sv tb/models/ICGx2_ASAP7_75t_R.sv rtl/csu_clock_gate.sv \
  $work/before.sv $work/after.sv tb/csu_request_queue_diff_tb.sv
status=0
for seed in 1 2 3; do
  line=$(vvp -n $work/diff.vvp +seed=$seed | grep -E '^(PASS|FAIL):' || echo "FAIL: no verdict")
  echo "seed $seed: $line"
  case $line in PASS:*) ;; *) status=1 ;; esac
done
exit $status
