#!/bin/bash
# Continuous integration: groups of make stages, one group after another. The lanes of a group run side by
# side, and the stages of a lane one after another, each timed, with its output kept in build/ci/STAGE.log
# and printed once its group has ended. A failed stage prints the end of its output and the end of the
# newest log that it wrote, and the run stops once its group has ended.
#
#   scripts/ci.sh LANE [LANE ...] [-- LANE [LANE ...] ...]
#
# A lane is one argument, its stages separated by spaces; "--" ends a group. STAGE:N runs make with N jobs
# for a stage whose own parts are independent, and NAME=VALUE gives the lane's later stages a make variable. The lanes of one group must not
# build the same file: each lane's stages are chosen so that they share nothing but the results of earlier
# groups.
set -u
make_cmd=${MAKE:-make}
out=build/ci
times=build/ci_times.txt
# the flow and the checks of one run leave 4.6 GB in the build folder (run ci_v)
need_gb=${CI_DISK_GB:-6}

mkdir -p "$out"
rm -f "$times" "$out"/*.log "$out"/*.failure "$out"/*.time "$out"/*.start

free_gb=$(df -Pk build/. | awk 'NR == 2 { printf "%d", $4 / 1048576 }')
if [ -z "$free_gb" ] || [ "$free_gb" -lt "$need_gb" ]; then
    echo "ci: ${free_gb:-no} GB free under build/, and a run needs about $need_gb GB: not started"
    exit 1
fi
echo "ci: $free_gb GB free under build/"

# the lines of the newest log written under build/ since the marker, skipping the stage logs themselves
newest_log() {
    find build/ -newer "$1" -type f -name '*.log' ! -path "build/ci/*" -printf '%T@ %p\n' 2>/dev/null \
        | sort -n | tail -1 | cut -d' ' -f2-
}

run_lane() {
    local item stage jobs start status marker log
    local settings=()
    for item in $1; do
        # NAME=VALUE sets a make variable for the lane's later stages
        case $item in
            *=*) settings+=("$item"); continue ;;
        esac
        stage=${item%%:*}
        jobs=1
        [ "$item" = "$stage" ] || jobs=${item#*:}
        log=$out/$stage.log
        marker=$out/$stage.start
        touch "$marker"
        start=$(date +%s)
        $make_cmd --no-print-directory -j"$jobs" "${settings[@]}" "$stage" > "$log" 2>&1
        status=$?
        if [ $status -ne 0 ]; then
            {
                echo "ci: stage $stage failed (exit $status); the end of its output:"
                tail -40 "$log"
                tool_log=$(newest_log "$marker")
                if [ -n "$tool_log" ]; then
                    echo "ci: the end of $tool_log, the newest log that it wrote:"
                    tail -40 "$tool_log"
                fi
            } > "$out/$stage.failure"
            rm -f "$marker"
            return 1
        fi
        rm -f "$marker"
        echo "ci: $stage $(( $(date +%s) - start )) s" >> "$out/$stage.time"
    done
}

run_group() {
    local lanes=("$@") index pids=() failed=0 item stage
    for index in "${!lanes[@]}"; do
        run_lane "${lanes[$index]}" &
        pids+=($!)
    done
    for index in "${!pids[@]}"; do
        wait "${pids[$index]}" || failed=1
    done
    for index in "${!lanes[@]}"; do
        for item in ${lanes[$index]}; do
            stage=${item%%:*}
            [ -f "$out/$stage.log" ] || continue
            cat "$out/$stage.log"
            if [ -f "$out/$stage.failure" ]; then
                cat "$out/$stage.failure"
            elif [ -f "$out/$stage.time" ]; then
                tee -a "$times" < "$out/$stage.time"
            fi
        done
    done
    return $failed
}

group=()
start_all=$(date +%s)
for arg in "$@" --; do
    if [ "$arg" = "--" ]; then
        if [ ${#group[@]} -gt 0 ]; then
            run_group "${group[@]}" || { echo "ci: failed after $(( $(date +%s) - start_all )) s"; exit 1; }
        fi
        group=()
    else
        group+=("$arg")
    fi
done
echo "ci: every stage passed in $(( $(date +%s) - start_all )) s" | tee -a "$times"
