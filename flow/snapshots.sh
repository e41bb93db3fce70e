#!/bin/sh
# Runs a routing command while only the two newest router snapshots in a folder are kept, and
# removes them once the command has passed.
folder=$1
shift
(while sleep 60; do ls -t "$folder"/drt_iter*.odb 2>/dev/null | tail -n +3 | xargs -r rm -f; done) &
pruner=$!
"$@"
status=$?
kill $pruner
if [ $status -eq 0 ]; then
  rm -f "$folder"/drt_iter*.odb
fi
exit $status
