#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
export NUM_CORES=${NUM_CORES:-8}
# The flows repeat exactly only at a fixed thread count; the sign-off command may take more.
SIGNOFF_JOBS=${SIGNOFF_JOBS:-$NUM_CORES}
# A release run gives SIGNOFF_ARGS=--record, so that the figures land in runs/signoff.csv.
SIGNOFF_ARGS=${SIGNOFF_ARGS:-}
# The run's name, for the lane skew summary
SIGNOFF_RUN=${SIGNOFF_RUN:-signoff}
STEP_DIR=build/signoff_steps
source scripts/steps.sh

# PARTITION
# The top's sign-off takes the partition's run under build/signoff as its macro's sign-off.
step layout_part make part-abstract
step signoff_part signoff run -j "$SIGNOFF_JOBS" $SIGNOFF_ARGS signoff/tcal_part.toml

# TOP
step layout_top make top-final
step signoff_top signoff run -j "$SIGNOFF_JOBS" $SIGNOFF_ARGS signoff/tcal_top.toml
# The worst slack of each group of outputs, which the pending rows on the write groups' items cover
step output_groups make output-groups

# OWN CHECKS
step scan_shift_part make scan-shift-part
step scan_shift_top make scan-shift-top
step xcheck_part make xcheck-part
step xcheck_top make xcheck-top
step vt_share make vt-share
step core_util make core-util
step flat_timing make flat-timing
step clock_tree make clock-tree-report
step lane_skew_part make lane-skew-part
step lane_skew make lane-skew
step lane_skew_summary make lane-skew-summary LANE_SKEW_RUN="${SIGNOFF_RUN:-signoff}"
step write_window make write-window
step phy_ports make top-phy-ports

# HAND-OFF
step handoff make handoff

finish_steps
