#!/usr/bin/env bash
# Runs a command once one of SIGNOFF_SLOTS (default 2) sign-off slots is free, and holds the slot until it ends:
# scripts/signoff_slot.sh COMMAND [ARG...]
# Three sign-off runs at once left 5 GB of 48 free within eight minutes, so a third run, such as a release run beside
# make -j2 signoff's two, waits here for one of the others to end. The slots are lock
# files in SIGNOFF_SLOT_DIR (default build); the lock goes with the process, also when it is killed.
set -u
slots=${SIGNOFF_SLOTS:-2}
dir=${SIGNOFF_SLOT_DIR:-build}
if [ $# -eq 0 ]; then
  echo "signoff_slot: no command" >&2
  exit 2
fi
if ! command -v flock > /dev/null; then
  echo "signoff_slot: flock is missing" >&2
  exit 2
fi
mkdir -p "$dir" || exit 2
waited=0
while true; do
  for slot in $(seq 1 "$slots"); do
    exec {fd}> "$dir/.signoff-slot-$slot" || exit 2
    if flock -n "$fd"; then
      [ "$waited" -eq 0 ] || echo "signoff_slot: slot $slot free after $waited s" >&2
      "$@"
      exit $?
    fi
    exec {fd}>&-
  done
  sleep 15
  waited=$((waited + 15))
done
