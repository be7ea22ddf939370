#!/bin/sh
set -eu
exec poppy sim --top "${SIM_TOP:-arlb_tb}" "$@"
