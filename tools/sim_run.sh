#!/bin/sh
# run one simulation of a file list and a top module, on the pinned thread count
exec poppy sim --threads "${THREADS:-4}" -f "$1" --top "$2"
