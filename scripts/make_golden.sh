#!/bin/sh
set -e
cd "$(dirname "$0")/.."

build=build/golden
mkdir -p $build
verilator --binary --timing -j 2 -Wno-fatal --top-module cowes_gemv_tb --Mdir $build/obj -o cowes_gemv_tb \
  rtl/cowes_pkg.sv rtl/lib/*.sv rtl/lane/*.sv rtl/bank/*.sv rtl/top/*.sv rtl/lane_bank.sv rtl/cowes_gemv.sv \
  model/sram/*.sv model/cowes_model_pkg.sv tb/*.sv > $build/build.log 2>&1

$build/obj/cowes_gemv_tb +test=workload +dump_timeline +period_ns=1.176 > $build/workload.log

if grep -q 'BENCH FAIL' $build/workload.log || ! grep -q '^BENCH PASS$' $build/workload.log; then
  echo "workload run failed, see $build/workload.log"
  exit 1
fi

grep '^TIMELINE ' $build/workload.log | cut -d' ' -f2- > $build/timeline.txt
if [ ! -s $build/timeline.txt ]; then
  echo "workload run printed no timeline"
  exit 1
fi
mkdir -p tests/cases
cp $build/timeline.txt tests/cases/return_timeline_golden.txt
echo "tests/cases/return_timeline_golden.txt: $(wc -l < $build/timeline.txt) events"
