#!/usr/bin/env bash
# Does the routing-rule checker's verdict on fixed metal depend on the gcell grid?
#
# Writes small DEF files of three cases, each under two gcell grids that differ only in their
# origin, and runs OpenROAD's drt::check_drc on each (the routing-rule engine that the sign-off
# command's routing check uses), then the router's own checker (tools/router_check.sh) on the
# same files. Prints the markers of each run by type.
#
#   solid    one net: an 18 nm M3 wire from y = 93.807 to 93.915 um with two VIA23 on it, 36 nm
#            apart. Its M3 is one solid rectangle, so no M3 spacing or end-of-line rule can apply.
#            (Its two M2 via enclosures have no M2 wire, so Min Area on M2 is expected.)
#   control  two parallel M3 wires 9 nm apart: a true M3 spacing fault under every grid.
#   pair     nets net475 and net105912 of route-5's top, copied from its final DEF, whose
#            end-of-line keep-out marker at (324.923, 15.516) on M2 was the first one that the
#            sign-off routing check reported (runs/signoff-9.rst). Its cells are left out, so
#            Min Area on M1 at the cell pins is expected.
# The solid and control cases sit under the router's gcell grid of the top (570 nm, origin 0)
# and the same grid moved by half a gcell; the pair under the sign-off check's grid (2,428 nm for
# 17 um tiles, origin 0) and that grid moved by half a gcell.
#
# The tracks of M1 to M3 are those of the top's DEF, so that wires on them are on the grid.
#
# Needs openroad and the ASAP7 platform in $FLOW_HOME. Exits 1 if a run fails or leaves no report.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-$root/build/checker_grid}
lef=${FLOW_HOME:?FLOW_HOME must name the flow scripts}/platforms/asap7/lef/asap7_tech_1x_201209.lef
mkdir -p "$out"

write_def() {  # name origin step nets-text
    local name=$1 origin=$2 step=$3 nets=$4
    cat > "$out/$name.def" <<DEF
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN probe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 788940 631260 ) ;
TRACKS X 9 DO 21915 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 17535 STEP 36 LAYER M3 ;
TRACKS X 9 DO 21915 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 2338 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 2338 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 2338 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 2338 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 2338 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 2338 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 2337 STEP 270 LAYER M2 ;
TRACKS X 9 DO 21915 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 17535 STEP 36 LAYER M1 ;
GCELLGRID X $origin DO $(( (788940 - origin) / step + 1 )) STEP $step ;
GCELLGRID Y $origin DO $(( (631260 - origin) / step + 1 )) STEP $step ;
$nets
END DESIGN
DEF
}

solid='NETS 1 ;
    - a + USE SIGNAL
      + ROUTED M3 ( 329193 93807 ) ( * 93915 )
      NEW M2 ( 329193 93879 ) VIA23
      NEW M2 ( 329193 93843 ) VIA23 ;
END NETS'
control='NETS 2 ;
    - a + USE SIGNAL
      + ROUTED M3 ( 100017 93807 ) ( * 93915 ) ;
    - b + USE SIGNAL
      + ROUTED M3 ( 100044 93807 ) ( * 93915 ) ;
END NETS'
pair=$(cat "$here/pair_nets.def")

write_def solid_570_0 0 570 "$solid"
write_def solid_570_285 285 570 "$solid"
write_def control_570_0 0 570 "$control"
write_def control_570_285 285 570 "$control"
write_def pair_2428_0 0 2428 "$pair"
write_def pair_2428_1214 1214 2428 "$pair"

cat > "$out/check.tcl" <<TCL
read_lef $lef
read_def \$::env(PROBE_DEF)
drt::check_drc -output_file \$::env(PROBE_RPT) -marker_name probe
TCL

summary() {  # report
    grep -A2 '^violation type' "$1" | awk '
        /^violation type/ { sub(/^violation type: /, ""); type = $0 }
        /bbox/ { layer = $NF; count[type " " layer]++ }
        END { n = 0; for (k in count) { printf "%s%s x%d", (n++ ? ", " : ""), k, count[k] } if (!n) printf "none" }'
}

status=0
printf '%-16s %-7s %-7s %s\n' case step origin 'markers (type layer xcount)'
for name in solid_570_0 solid_570_285 control_570_0 control_570_285 pair_2428_0 pair_2428_1214; do
    IFS=_ read -r case step origin <<< "$name"
    for checker in openroad router; do
        rpt=$out/$name.$checker.rpt
        rm -f "$rpt"
        if [ $checker = openroad ]; then
            PROBE_DEF=$out/$name.def PROBE_RPT=$rpt openroad -no_splash -threads 1 -exit "$out/check.tcl" \
                > "$out/$name.$checker.log" 2>&1 || { echo "FAIL  $name: openroad failed"; status=1; continue; }
        else
            "$root/tools/router_check.sh" "$lef" "$out/$name.def" "$rpt" > "$out/$name.$checker.log" 2>&1 \
                || { echo "FAIL  $name: router's checker failed"; status=1; continue; }
        fi
        # An empty report is written when nothing is found; a missing one means the run broke.
        [ -f "$rpt" ] || { echo "FAIL  $name: $checker wrote no report"; status=1; continue; }
        printf '%-16s %-7s %-7s %-9s %s\n' "$case" "$step" "$origin" "$checker" "$(summary "$rpt")"
    done
done
exit $status
