#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# snapshot.sh : matching copies of a placed database and its chains
# ----------------------------------------------------------------------------
# The layout flow may be rerunning the level. The chain list is written by
# the stitch stage, so it belongs to the placed database only if the stitch
# database is no newer than the placed one and the list no newer than both.

set -euo pipefail

source_dir=$1
stage=$2
out=$3

database=$source_dir/$stage.odb
stitched=$source_dir/3_1_scan_stitch.odb
chains=$source_dir/scan_chains.txt
summary=$source_dir/reports/scan_chains.txt
for file in "$database" "$stitched" "$chains" "$summary"; do
    [[ -f $file ]] || { echo "snapshot: missing $file"; exit 1; }
done

clock() {
    date -d @"$1" +%T
}

stamps() {
    stat -c %Y "$chains" "$stitched" "$database" "$summary" | tr '\n' ' '
}

before=$(stamps)
read -r chains_time stitched_time database_time summary_time <<< "$before"
if (( chains_time > stitched_time + 5 || summary_time > stitched_time + 5 || stitched_time > database_time )); then
    echo "snapshot: $source_dir is between stages (chain list $(clock "$chains_time"), stitch $(clock "$stitched_time"), $stage $(clock "$database_time")); rerun once the flow has passed $stage"
    exit 1
fi

mkdir -p "$out"
cp "$database" "$out/placed.odb"
cp "$chains" "$out/scan_chains.txt"
cp "$summary" "$out/scan_summary.txt"
if [[ $(stamps) != "$before" ]]; then
    echo "snapshot: $source_dir changed while it was copied"
    exit 1
fi
echo "snapshot: $database ($(date -d @"$database_time" '+%F') $(clock "$database_time")), $(wc -l < "$chains") chain entries"
