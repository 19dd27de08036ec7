#!/usr/bin/env bash
# Stage 12_eco_ant: the electrical ECO's database to GDS (flow/finish.tcl, in a folder of its
# own), the stricter antenna count on that GDS (scripts/check_antenna.sh), and, where it finds
# markers, a diode beside each marked gate with only those nets routed again
# (flow/eco_antenna.tcl). With no marker the electrical ECO's database passes on unchanged. The
# result is counted again on the final GDS by make check-antenna and by make signoff.
set -euo pipefail
out=$(realpath "$OUT")
work=$out/12_eco_ant_check
openroad_run="openroad -no_init -no_splash -exit -threads $THREADS"
rm -rf "$work"
mkdir -p "$work"
ln -s ../12_eco_drv.odb "$work/12_eco_drv.odb"
cp "$out/12_eco_drv.drc" "$work/12_eco_drv.drc"
OUT=$work FINISH_FROM=12_eco_drv $openroad_run flow/finish.tcl > "$work/finish.log" 2>&1
status=0
bash scripts/check_antenna.sh "$work/final.gds" "$work/antenna" > "$work/antenna.log" 2>&1 || status=$?
cat "$work/antenna.log" | head -n 12
case $status in
  0)
    cp "$out/12_eco_drv.odb" "$out/12_eco_ant.odb"
    cp "$out/12_eco_drv.drc" "$out/12_eco_ant.drc"
    printf 'antenna_markers 0\neco_result passed_on, the electrical ECO database\n' > "$out/12_eco_ant.rpt"
    cat "$out/12_eco_ant.rpt"
    ;;
  1)
    ANT_FROM=12_eco_drv ANT_REPORT=$work/antenna/antenna.lyrdb $openroad_run flow/eco_antenna.tcl
    ;;
  *)
    echo "the antenna count could not run (exit $status)"
    exit 1
    ;;
esac
