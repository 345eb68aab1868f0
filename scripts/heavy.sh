#!/usr/bin/env bash
# Run a command that holds the machine's lock, and say when it got the lock
# and how long it held it. flock takes the lock before this script starts.
set -uo pipefail
start=$(date -u +%s)
echo "machine lock taken $(date -u +%H:%M:%S) by: $*"
"$@"
status=$?
echo "machine lock released $(date -u +%H:%M:%S) after $(( $(date -u +%s) - start )) s, status $status"
exit $status
