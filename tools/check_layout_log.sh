#!/usr/bin/env bash
# ==========================================================================
# check_layout_log.sh
# Fails a layout stage on constraints that match nothing
# ==========================================================================

set -u

log=$1
if [ ! -s "$log" ]; then
  echo "layout log check: $log is missing or empty"
  exit 1
fi

# an object of the SDC not found, an exception or delay left with an empty list
pattern='\[(WARNING|ERROR) STA-[0-9]+\].*(not found|does nothing|is empty)|^\[ERROR'
if grep -E "$pattern" "$log"; then
  echo "layout log check: $log names constraints that match nothing"
  exit 1
fi
