#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_bad.sh : each view check on faulty copies of one level's views
# ----------------------------------------------------------------------------
# The environment is that of check_views.sh for the level, with VIEW_DIR and
# CHECK_DIR naming the good views and their last check, PIN_LIST, BAD_DIR
# and CASES.
# Every case must fail its own part and print its finding.

set -uo pipefail
level=$LEVEL
good_views=$VIEW_DIR
good_checks=$CHECK_DIR
for file in "$PIN_LIST" "$good_checks/slack/database_func_ss.txt"; do
    [ -f "$file" ] || { echo "missing $file: run make views-check first"; exit 1; }
done
caught=0
missed=()

# $(expect CASE PART PATTERN [NAME=VALUE]): run PART on BAD_DIR/CASE/views,
# with the setting given, if any
expect() {
    local case=$1 part=$2 pattern=$3 setting=${4:-CASE=$1}
    local checks=$BAD_DIR/$case/check
    echo "-- $case: $(cat "$BAD_DIR/$case/fault.txt")"
    if env "$setting" VIEW_DIR="$BAD_DIR/$case/views" CHECK_DIR="$checks" PARTS="$part" PIN_LIST="$PIN_LIST" \
           DATABASE_RESULTS="$good_checks/slack" CORNERS=ss MODES=func WRITTEN_CORNER=none \
           tests/views/check_views.sh > "$BAD_DIR/$case/run.log" 2>&1; then
        echo "   FAIL: the check passed"
        missed+=("$case")
    elif ! grep -qE "$pattern" "$checks"/*.txt; then
        echo "   FAIL: no '$pattern' in its report"
        missed+=("$case")
    else
        grep -hE "$pattern" "$checks"/*.txt | head -2 | cut -c1-160 | sed 's/^/   /'
        caught=$((caught + 1))
    fi
}

# $(prepare CASE FILE): views folder of links to the good views but FILE
prepare() {
    local case=$1 file=$2
    rm -rf "$BAD_DIR/$case"
    mkdir -p "$BAD_DIR/$case/views"
    for view in "$good_views"/*; do
        [ -f "$view" ] && [ "$(basename "$view")" != "$file" ] && ln -s "$(realpath "$view")" "$BAD_DIR/$case/views/"
    done
}

bad() {
    python3 tests/views/bad_views.py "$@" > "$BAD_DIR/$case/fault.txt" 2>&1 || { cat "$BAD_DIR/$case/fault.txt"; exit 1; }
}

lef=$level.lef
lib=${level}_ss.lib
spef=${level}_ss.spef
for case in $CASES; do
    case $case in
        lef-drop | lef-move | lef-garble | lef-fill)
            prepare "$case" "$lef"
            bad "$case" "$good_views/$lef" "$BAD_DIR/$case/views/$lef" --pins "$PIN_LIST" ;;
        lib-arcs | lib-garble)
            prepare "$case" "$lib"
            bad "$case" "$good_views/$lib" "$BAD_DIR/$case/views/$lib" --cell "$level" ;;
        lib-missing)
            prepare "$case" "$lib"
            echo "no $lib" > "$BAD_DIR/$case/fault.txt" ;;
        lef-area)
            prepare "$case" ""
            echo "the good abstract, checked with no pin allowed inside the outline" > "$BAD_DIR/$case/fault.txt" ;;
        spef-scale | spef-cut)
            prepare "$case" "$spef"
            bad "$case" "$good_views/$spef" "$BAD_DIR/$case/views/$spef" ;;
        netlist-missing)
            prepare "$case" "$level.v"
            echo "no $level.v" > "$BAD_DIR/$case/fault.txt" ;;
        gds-rename)
            prepare "$case" "$level.gds"
            bad "$case" "$BAD_DIR/$case/views/$level.gds" --cell "$level" ;;
        *)
            echo "unknown case $case"; exit 1 ;;
    esac
done

for case in $CASES; do
    case $case in
        lef-drop)        expect "$case" lef "ports missing" ;;
        lef-move)        expect "$case" lef "differ in layer or place.*|on no outline edge" ;;
        lef-garble)      expect "$case" lef "unparsed" ;;
        lef-fill)        expect "$case" lef "obstruction over a notch" ;;
        lef-area)        expect "$case" lef "on no outline edge" AREA_PINS= ;;
        lib-arcs)        expect "$case" liberty "input without setup and hold" ;;
        lib-garble)      expect "$case" liberty "liberty: FAIL: line [0-9]+" ;;
        lib-missing)     expect "$case" liberty "No such file" ;;
        spef-scale)      expect "$case" netlist "differ from the database by" ;;
        spef-cut)        expect "$case" netlist "nets without parasitics" ;;
        netlist-missing) expect "$case" netlist "netlist_func_ss.txt: (incomplete|.*No such file)" ;;
        gds-rename)      expect "$case" gds "top cells" ;;
    esac
done

echo "faulty views of $level: $caught caught, ${#missed[@]} missed ${missed[*]:-}"
[ ${#missed[@]} -eq 0 ]
