#!/bin/sh
set -u
log=$1
shift
mkdir -p "$(dirname "$log")"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
end=$(date +%s)
echo "$((end - start))" > "${log%.log}.seconds"
if [ $status -ne 0 ]; then
  tail -n 30 "$log" >&2
  echo "run_logged: $* failed with $status, see $log" >&2
fi
exit $status
