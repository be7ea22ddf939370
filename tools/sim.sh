#!/bin/sh
set -eu
exec poppy sim --top arlb_tb "$@"
