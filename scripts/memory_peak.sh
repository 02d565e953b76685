#!/bin/bash
# Samples the machine's memory in use (MemTotal less MemAvailable) every 10 s while the process
# $2 lives, and keeps the peak and its time in $1. Other work on the machine counts too.
file=${1:?peak file}
watched=${2:?process id}
peak=0
while kill -0 "$watched" 2> /dev/null; do
  used=$(awk '/^MemTotal:/ { total = $2 } /^MemAvailable:/ { free = $2 } END { printf "%d", (total - free) / 1024 }' /proc/meminfo)
  if [ "$used" -gt "$peak" ]; then
    peak=$used
    echo "peak memory in use $peak MiB at $(date -u +%Y-%m-%dT%H:%M:%SZ)" > "$file"
  fi
  sleep 10
done
