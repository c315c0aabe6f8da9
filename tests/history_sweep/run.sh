#!/bin/bash
set -eu
cd "$(dirname "$0")/../.."

# arguments: [frozen|patched]; patched runs a copy of rtl/ with write_queue.patch applied
# With the patch a far piece may go at a queue level of three, so the table's level-stall column
# then counts cycles at that level rather than stalls.
variant=${1:-frozen}
out=build/history_sweep/$variant
mkdir -p $out
filelist=tb/zdec_tb.f

if [ "$variant" = patched ]; then
  rm -rf $out/rtl
  cp -r rtl $out/rtl
  patch -s -d $out -p1 < tests/history_sweep/write_queue.patch
  sed -e "s|^rtl/|$out/rtl/|" -e "s|^-y rtl\$|-y $out/rtl|" tb/zdec_tb.f > $out/patched.f
  filelist=$out/patched.f
fi

# VECTORS
python3 tests/history_sweep/vectors.py --name sweep
python3 tests/history_sweep/vectors.py --name sweep_far 84 88 89 92 95 96 97 120 121 124 127 128 \
  185 188 191 192 1017 1020 1023 1024 4089 4092 4095 4096

# BENCH WITH THE PROBE
mkdir -p $out/bench
(cat $filelist; echo tests/history_sweep/exec_probe.sv) > $out/probe.f
tools/simulate.sh two-state-build $out/bench $out/probe.f zdec_tb > $out/build.log 2>&1

for set in sweep sweep_far; do
  tools/simulate.sh two-state-run $out/bench zdec_tb 0 +test=rates +set=$set \
    +vectors=build/history_sweep/vectors +period_ns=0.833 > $out/$set.log 2>&1
  grep -E "BENCH" $out/$set.log
  python3 tests/history_sweep/table.py $out/$set.log build/history_sweep/vectors/$set/distances.txt | tee $out/$set.table
done

# WORKLOAD
for seed in 1 2 3 4 5 6 7 8; do
  tools/simulate.sh two-state-run $out/bench zdec_tb 0 +test=workload +seed=$seed +period_ns=0.833 > $out/workload_$seed.log 2>&1
  echo "seed $seed: $(grep -h 'FIGURE decoded_bytes_per_cycle\|BENCH' $out/workload_$seed.log | tr '\n' ' ')"
done | tee $out/workload.txt
python3 tests/history_sweep/workload_distances.py | tee $out/distances.txt
