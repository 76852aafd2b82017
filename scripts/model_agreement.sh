#!/bin/sh
# Timing models of the hand-off views against the flat layout, each corner's two sides in sessions of their own
#
# sh scripts/model_agreement.sh VIEWS_DIR OUT_DIR [CORNER ...]

if [ $# -lt 2 ]; then
    echo "usage: model_agreement.sh VIEWS_DIR OUT_DIR [CORNER ...]" >&2
    exit 2
fi
views=$1
out=$2
shift 2
corners=${*:-slow typical fast}
openroad=${OPENROAD:-openroad -no_init -no_splash -threads 2 -exit}
mkdir -p "$out"

# A session that stops early leaves no result file, and its first error is shown instead
status=0
for corner in $corners; do
    rm -f "$out/$corner.layout.txt" "$out/$corner.agreement.txt"
    for side in layout model; do
        log=$out/$corner.$side.log
        VIEWS=$views CORNER=$corner SIDE=$side OUT=$out $openroad scripts/model_agreement.tcl > "$log" 2>&1
        result=$?
        if [ $side = model ] && [ -f "$out/$corner.agreement.txt" ]; then
            cat "$out/$corner.agreement.txt"
        elif [ $result -ne 0 ]; then
            grep -m1 -e '^Error' -e 'FAIL' "$log" || echo "model_agreement: FAIL: the $corner $side session stopped (see $log)"
        fi
        if [ $result -ne 0 ]; then
            status=1
            break
        fi
    done
done
exit $status
