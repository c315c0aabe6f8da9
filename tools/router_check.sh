#!/usr/bin/env bash
# The router's own rule checker on a DEF: tools/router_check.sh TECH_LEF DEF REPORT
# Writes the checker's report of violations (empty when none) and prints its count line. The
# place-and-route tool laypnr runs it, as the flow's final hook does on the routed design.
set -euo pipefail
lef=$1 def=$2 report=$3
script=$(mktemp --suffix=.tcl)
trap 'rm -f "$script"' EXIT
cat > "$script" <<TCL
read_lef $lef
read_def $def
drt::check_drc -output_file $report -marker_name router
TCL
laypnr -threads 1 -exit "$script"
