#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_views.sh : every check of one level's views
# ----------------------------------------------------------------------------
# The environment holds the level's layout settings (make's pnr_env) and
# VIEW_DIR, CHECK_DIR, DB_FILE, PARTS, CORNERS, MODES, WRITTEN_CORNER,
# POWER_PIN_LAYERS, ASYNCHRONOUS, PASS_THROUGH, SLACK_LIMIT, BARE_PCT,
# GDS_ALLOW_EMPTY, PNR and GDS_RUN. PIN_LIST and DATABASE_RESULTS reuse an
# earlier run's pin list and database slacks.

set -uo pipefail
level=$LEVEL
mkdir -p "$CHECK_DIR"
passed=0
failed=0

run_part() {
    local name=$1
    shift
    local start=$(date +%s)
    if "$@" > "$CHECK_DIR/$name.txt" 2>&1; then
        passed=$((passed + 1))
        echo "   pass $name ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        echo "   FAIL $name ($(( $(date +%s) - start )) s)"
    fi
    grep -E '^(FAIL|[a-z]+: (PASS|FAIL)|Error|\[ERROR)' "$CHECK_DIR/$name.txt" | head -8 | sed 's/^/        /'
}

# pnr_session LOG SCRIPT NAME=VALUE...
pnr_session() {
    local log=$1 script=$2
    shift 2
    env "$@" $PNR "$script" > "$log" 2>&1 || { tail -3 "$log" | sed 's/^/        /'; return 1; }
}

# ================================================================ pin list
pins=${PIN_LIST:-$CHECK_DIR/pins.txt}
if [ -z "${PIN_LIST:-}" ]; then
    echo "== $CHECK_DIR/pins.txt"
    pnr_session "$CHECK_DIR/pins.log" tests/views/pin_list.tcl RESULT_FILE="$pins" \
        || { echo "   FAIL pin list"; echo "views-check $level: 0 passed, 1 failed"; exit 1; }
fi

for part in $PARTS; do
    case $part in
        gds)
            run_part gds env GDS_FILE="$VIEW_DIR/$level.gds" PIN_LIST="$pins" DESIGN="$level" \
                $GDS_RUN tests/views/check_gds.py ;;
        lef)
            run_part lef python3 tests/views/check_lef.py --lef "$VIEW_DIR/$level.lef" --pins "$pins" \
                --macro "$level" --power-layers "$POWER_PIN_LAYERS" --area-pins "${AREA_PINS:-}" ;;
        liberty)
            for corner in $CORNERS; do
                run_part "liberty_$corner" python3 tests/views/check_liberty.py --lib "$VIEW_DIR/${level}_$corner.lib" \
                    --pins "$pins" --cell "$level" --asynchronous "$ASYNCHRONOUS" --pass-through "$PASS_THROUGH"
            done ;;
        netlist)
            slack=$CHECK_DIR/slack
            mkdir -p "$slack"
            for mode in $MODES; do
                for corner in $CORNERS; do
                    if [ -n "${DATABASE_RESULTS:-}" ]; then
                        cp "$DATABASE_RESULTS/database_${mode}_$corner.txt" "$slack/" 2>/dev/null
                    else
                        pnr_session "$slack/database_${mode}_$corner.log" tests/views/slack.tcl SOURCE=database MODE=$mode CORNER=$corner \
                            RESULT_FILE="$slack/database_${mode}_$corner.txt"
                    fi
                    pnr_session "$slack/netlist_${mode}_$corner.log" tests/views/slack.tcl SOURCE=netlist MODE=$mode CORNER=$corner \
                        NETLIST_FILE="$VIEW_DIR/$level.v" SPEF_FILE="$VIEW_DIR/${level}_$corner.spef" \
                        RESULT_FILE="$slack/netlist_${mode}_$corner.txt"
                    if [ "$corner" = "$WRITTEN_CORNER" ]; then
                        pnr_session "$slack/written_${mode}_$corner.log" tests/views/slack.tcl SOURCE=netlist MODE=$mode CORNER=$corner \
                            NETLIST_FILE="$VIEW_DIR/$level.v" SPEF_FILE="$VIEW_DIR/${level}_$corner.spef" \
                            MODE_SDC="$VIEW_DIR/${level}_$mode.sdc" \
                            RESULT_FILE="$slack/written_${mode}_$corner.txt"
                    fi
                done
            done
            run_part netlist python3 tests/views/check_slack.py --dir "$slack" --corners "$CORNERS" \
                --modes "$MODES" --written "$WRITTEN_CORNER" --limit "$SLACK_LIMIT" --bare-pct "$BARE_PCT" ;;
        *)
            echo "   FAIL unknown part $part"
            failed=$((failed + 1)) ;;
    esac
done

echo "views-check $level: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
