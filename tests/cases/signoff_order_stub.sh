#!/bin/sh
# Stub for one build step of make signoff in test-signoff-order:
# LOG NAME SECONDS. Writes the step's start and end times to LOG.
echo "$2 start $(date +%s.%N)" >> "$1"
sleep "$3"
echo "$2 end $(date +%s.%N)" >> "$1"
