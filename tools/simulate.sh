#!/usr/bin/env bash
set -euo pipefail

command=$1
shift

case $command in
    # two-state FOLDER FILELIST TOP: compile the bench into FOLDER/obj/TOP
    two-state-build)
        folder=$1
        filelist=$2
        top=$3
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
            --x-initial unique --x-assign unique -j 2 --build-jobs 2 \
            --top-module "$top" -f "$filelist" --Mdir "$folder/obj" -o "$top"
        ;;

    # two-state-run FOLDER TOP SEED PLUSARGS...: SEED 0 starts from zeros, any other
    # value from random register contents drawn from it
    two-state-run)
        folder=$1
        top=$2
        seed=$3
        shift 3
        start_state=()
        if [ "$seed" != 0 ]; then
            start_state=(+verilator+rand+reset+2 +verilator+seed+"$seed")
        fi
        exec "$folder/obj/$top" "${start_state[@]}" "$@"
        ;;

    # four-state FILELIST TOP SEED CACHE PLUSARGS...
    four-state)
        filelist=$1
        top=$2
        seed=$3
        cache=$4
        shift 4
        exec poppy sim -f "$filelist" --top "$top" --seed "$seed" --timescale 1ns/1ps \
            --threads 2 --build-threads 2 --cache "$cache" "$@"
        ;;

    *)
        echo "simulate.sh: unknown command $command" >&2
        exit 2
        ;;
esac
