#!/bin/bash
set -eo pipefail

# release 1's options and scripts on the trial netlist, with the filters held in the area
export FLOORPLAN_TRIAL=1

# the three filters share the whole area, because HeAP never legalised a filter's carry
# chains inside a share of its own
export FLOORPLAN_SHARED=1
PNR_JSON=build/trial/synth/digitizer_top.json exec bash flow/nextpnr.sh route "$1" "$2"
