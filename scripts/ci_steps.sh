#!/usr/bin/env bash
# Continuous integration steps

# Usage: ci_steps.sh NAME=COMMAND ...  (every step runs in order; a step that needs a failed one fails too)
set -u
log_dir=${CI_LOG_DIR:-build/ci}
mkdir -p "$log_dir"
passed=0
failed=0

for step in "$@"; do
    name=${step%%=*}
    command=${step#*=}

    # Run one step into its own log
    echo "ci: $name: $command"
    start=$(date +%s)
    if bash -c "$command" > "$log_dir/$name.log" 2>&1; then
        echo "ci: $name passed in $(( $(date +%s) - start )) s"
        tail -n 4 "$log_dir/$name.log" | sed "s/^/  $name| /"
        passed=$((passed + 1))
    else
        echo "ci: $name FAILED in $(( $(date +%s) - start )) s, last lines of $log_dir/$name.log:"
        tail -n 40 "$log_dir/$name.log" | sed "s/^/  $name| /"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
