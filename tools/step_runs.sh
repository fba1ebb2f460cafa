#!/usr/bin/env bash
# ============================================================
# step_runs.sh  Workload seeds by NLMS step and gain floor
# ============================================================
set -u
cd "$(dirname "$0")/../build/step_study"
settings=${SETTINGS:-"3:1 3:256 3:4096 4:1 4:256 4:4096"}
seeds=${SEEDS:-$(seq 1 48)}
periods=${PERIODS:-4000}
mkdir -p bench
for setting in $settings; do
    for seed in $seeds; do
        echo "$setting $seed $periods"
    done
done | xargs -P ${PARALLEL:-4} -L 1 sh -c '
    m=${0%%:*}; delta=${0##*:}; seed=$1; periods=$2
    name=bench/m${m}_d${delta}_s${seed}
    extra=""
    if [ "$periods" != 4000 ]; then
        name=${name}_p${periods}
        extra="+periods=$periods"
    fi
    poppy sim -f bench.f --top pimc_tb --timescale 1ns/1ps --threads 1 --build-threads 1 -nospecify \
        +test=workload +seed=$seed +period_ns=0.8138 +nlms_step=$m +nlms_delta=$delta +trace=$name.trace $extra \
        > $name.log 2>&1
    echo $? > $name.rc'
