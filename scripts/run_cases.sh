#!/bin/sh
# ==========================================================================
# run_cases.sh: every bad input through its check
# ==========================================================================

# Each case holds one fault and its name starts with the rule that must
# report it. Netlist, scan and route cases must trip that rule alone, and
# every "# expect: TEXT" line of a case must appear in its FAIL line. A
# "# also: TEXT" line must appear anywhere in the check's output.

set -u
cd "$(dirname "$0")/.." || exit 1

log=$(mktemp)
trap 'rm -f "$log"' EXIT
failed=0
count=0

for input in tests/cases/*.def tests/cases/*.toml tests/cases/chains_*.txt tests/cases/chains_*.chains tests/cases/mutants_*.txt \
             tests/cases/route_*.pending; do
    [ -e "$input" ] || continue
    name=$(basename "$input")
    only=yes
    case $name in
        slvt_*|hold_*)
            rule=${name%%_*}
            set -- python3 scripts/check_netlist.py --def "$input" ;;
        mutants_*)
            rule=$(sed -n 's/^name: *//p' "$input" | head -1)
            set -- python3 scripts/mutants.py --list "$input" ;;
        chains_*.chains)
            # A chain file that hides a root-branch crossing, traced in its
            # netlist: the branch rule trips too, and the lockup rule must.
            rule=lockup
            only=no
            set -- python3 scripts/check_chains.py --chains "$input" --netlist "${input%.chains}.v" --count 1 ;;
        chains_*)
            rule=${name#chains_}
            rule=${rule%%_*}
            set -- python3 scripts/check_chains.py --chains "$input" ;;
        scan_wiring_*)
            rule=scan_wiring
            set -- python3 scripts/check_scan_wiring.py --def "$input" --chains "${input%.def}.chains" ;;
        route_*)
            rule=route
            set -- python3 scripts/check_route.py --reports "${input%.pending}" --pending "$input" ;;
        *.def)
            rule=${name%%_*}
            only=no
            set -- python3 scripts/check_floorplan.py --setup flow/ctv/setup.tcl --placed "$input" ;;
        *)
            rule=${name%%_*}
            only=no
            set -- python3 scripts/check_floorplan.py --setup flow/ctv/setup.tcl --bumps "$input" ;;
    esac
    count=$((count + 1))

    "$@" > "$log" 2>&1
    status=$?
    line=$(grep -m1 "^FAIL $rule:" "$log")
    others=$(grep "^FAIL " "$log" | grep -v "^FAIL $rule:")
    missing=$(sed -n 's/^# expect: //p' "$input" | while IFS= read -r text; do
        case $line in *"$text"*) ;; *) echo "$text" ;; esac
    done)
    unseen=$(sed -n 's/^# also: //p' "$input" | while IFS= read -r text; do
        grep -qF -- "$text" "$log" || echo "$text"
    done)

    if [ -z "$line" ]; then
        echo "$input: no FAIL $rule line"
        sed 's/^/    /' "$log"
        failed=1
    elif [ "$status" -eq 0 ]; then
        echo "$input: reports FAIL $rule but exits with 0"
        failed=1
    elif [ "$only" = yes ] && [ -n "$others" ]; then
        echo "$input: trips more than $rule"
        echo "$others" | sed 's/^/    /'
        failed=1
    elif [ -n "$missing" ]; then
        echo "$input: fails $rule, but without the expected text"
        echo "$missing" | sed 's/^/    expected: /'
        echo "    got: $line"
        failed=1
    elif [ -n "$unseen" ]; then
        echo "$input: fails $rule, but another report is missing"
        echo "$unseen" | sed 's/^/    expected: /'
        failed=1
    else
        echo "$input: fails as it must: $line"
    fi
done

if [ "$count" -eq 0 ]; then
    echo "no cases in tests/cases"
    exit 1
fi
exit $failed
