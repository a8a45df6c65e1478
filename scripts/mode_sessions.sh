# sourced by the layout checks. A mode's SDC can't be taken back, so each mode gets a tool session of its
# own. The caller defines run_mode, which runs the session of $mode with $sdc into $log ($main is 1 for
# the first pair), and mode_complete, which judges the log by $status.
each_mode() {
    items=""
    set -- $1
    [ $# -ge 2 ] && [ $(($# % 2)) -eq 0 ] || fail "CHECK_MODES holds no pairs of mode and SDC"
    main=1
    while [ $# -ge 2 ]; do
        mode=$1
        sdc=$2
        shift 2
        [ -r "$sdc" ] || fail "the SDC $sdc of mode $mode is missing"
        log=$out/$mode.log
        run_mode
        status=$?
        mode_complete || {
            grep '^ITEM ' "$log" | grep -v '^ITEM DONE' | sed 's/^ITEM //'
            fail "mode $mode did not run to its end (status $status), see $log"
        }
        items="$items$(grep '^ITEM ' "$log" | grep -v '^ITEM DONE')"$'\n'
        main=0
    done
}
