#!/usr/bin/env bash
# Four-state simulation of a bench
set -euo pipefail

file_list=$(realpath "$1")
top=$2
seed=$3
build=$(realpath -m "$4")
mkdir -p "$build"
echo "four-state: $top from $file_list, seed $seed, in $build"

# Compile and run in four states, with the kit cells' timing paths and checks off
cd "$build"
poppy sim -f "$file_list" --top "$top" --seed "$seed" --timescale 1ns/1ps -nospecify
