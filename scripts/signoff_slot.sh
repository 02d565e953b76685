#!/bin/bash
# Runs a command once one of SIGNOFF_SLOTS slots is free. Each slot is a lock file, held by the
# command and its children until they exit.
slots=${SIGNOFF_SLOTS:-2}
folder=build/slots
mkdir -p "$folder"
while true; do
  for slot in $(seq 1 "$slots"); do
    exec {lock}> "$folder/slot$slot"
    if flock -n "$lock"; then
      echo "slot $slot of $slots from $(date +%H:%M:%S): $*"
      "$@"
      exit $?
    fi
    exec {lock}>&-
  done
  sleep 15
done
